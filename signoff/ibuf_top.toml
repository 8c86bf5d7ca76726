include = "signoff/ibuf_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
gds = "$FLOW_HOME/platforms/asap7/gds/fakeram_256x128.gds"
model = "tb/fakeram_256x128.v"
