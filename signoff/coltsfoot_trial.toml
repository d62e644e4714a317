# ----------------------------------------------------------------------
# coltsfoot_trial.toml  Metal-only trial on release 1.3
# ----------------------------------------------------------------------

include = "signoff/coltsfoot_1536.limits.toml"
design  = "design_spares.json"

# Metal revision 1 on a copy of release 1.3's routed layout, made by
# make spares-trial. The trial is judged for frozen, routing, drc and
# lvs only. Its function differs from release 1.3 by the REVISION value.
[files]
synth = "build/spares/synth/coltsfoot.v"
def   = "build/trial/pnr/6_final.def"
gds   = "build/trial/pnr/6_final.gds"

# ----------------------------------------------------------------------
# Frozen release 1.3
# ----------------------------------------------------------------------

[frozen]
start = "build/spares/pnr/6_final.def"
keep  = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1536.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]
