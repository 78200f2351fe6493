# ---------------------------------------------------------------------------
# tsu_port.toml: port partition sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/tsu_port.limits.toml"
design  = "designs/tsu_port.json"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/tsu_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsu_port.shift.sdc"]
