# Sign-off configuration of the analyzer; the limits are the specification's
include = ["signoff/uta.limits.toml", "signoff/uta.common.toml"]
design = "design.json"

# An earlier database can be judged with -D final=build/uta/6_groute
[vars]
final = "build/uta/6_final"

[files]
synth = "build/uta/1_synth.v"
odb = "$final.odb"
gds = "$final.gds"
