# Sign-off configuration of the grant-queue ECO on release 1.0, with the
# specification's limits. Its RTL, bench, cases and databases are the
# patched copy that make eco-tree and make eco-final build under build/eco.
include = ["signoff/uta.limits.toml", "signoff/uta.common.toml", "signoff/uta_eco.frozen.toml"]
design = "build/eco/design.json"

# An earlier database can be judged with -D final=build/eco/tree/build/uta/6_eco_placed
[vars]
final = "build/eco/tree/build/uta/6_final"

[files]
synth = "build/eco/tree/build/uta/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"
