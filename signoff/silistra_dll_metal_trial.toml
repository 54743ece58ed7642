include = "signoff/silistra_dll.limits.toml"
design = "design.json"

[vars]
trial = "build/metal-trial"

[files]
def = "$trial/trial/6_final.def"

# A metal-only change keeps every cell, fill included, where it stands, and the pins and outline with it.
# The start is the routed layout's DEF, since sign-off can't read the router's database.
[frozen]
start = "$trial/start/6_final.def"
keep = ["base_layers", "pins", "outline"]

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]
