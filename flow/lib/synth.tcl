# Synthesis in Yosys: yosys -c flow/lib/synth.tcl, with BLOCK and RTL_FILES set
yosys -import
source flow/$::env(BLOCK)/setup.tcl

set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set sram_lib [dict get $memories $sram run_lib]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells, macros and RTL
read_liberty -lib -overwrite $slow_lib
read_liberty -lib $sram_lib

# Every RAM is a macro behind its wrapper, so arrays stay flops. Yosys can't
# map an array whose entries have clock gates of their own.
read_slang --top $design --keep-hierarchy --no-implicit-memories -D SYNTHESIS {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Units keep their hierarchy until mapping is done, so that equal registers
# of different units are never merged and each unit's cells can be counted.
# Wrappers go into their parents.
setattr -mod -set keep_hierarchy 1 A:top %n
foreach wrapper $wrappers {
  setattr -mod -unset keep_hierarchy $wrapper*
}
synth -top $design -run :fine
flatten

select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr t:\$_DLATCH_* t:\$_DLATCHSR_*
synth -top $design -run fine:check -noabc
opt -purge

# Register names follow the RTL
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean

# Map
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load [expr {$abc_load_ff / 1000.0}]"
close $file
abc -D $abc_target_ps -liberty $slow_lib {*}$dont_use_args -constr $constraints
setundef -zero
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO

# Cells of each unit, then flat
file mkdir $report_dir
tee -o $report_dir/synth_cells.txt stat -liberty $slow_lib -liberty $sram_lib
setattr -mod -unset keep_hierarchy *
flatten
opt_clean -purge
check -assert -mapped
tee -o $report_dir/synth_stat.txt stat -liberty $slow_lib -liberty $sram_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
