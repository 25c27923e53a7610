# Extraction of a routed database at the slow and fast corners, for the ECO round that follows
source flow/lib/backend.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
load_backend_stage $build_dir/$stage.odb

# In its own session, because extraction rewrites the router's patch
# wires in memory, and a detailed route after it stops on them (DRT-1010).
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/${stage}_$corner.spef
}
