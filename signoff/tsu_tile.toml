# ---------------------------------------------------------------------------
# tsu_tile.toml: tile sign-off configuration
# ---------------------------------------------------------------------------

include = "signoff/tsu_tile.limits.toml"
design  = "designs/tsu_tile.json"
patience = 4

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/tsu_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tsu_tile.shift.sdc"]

# Macros

[[macro]]
name = "fakeram_256x128"

# The hardened port partition, placed four times

[[macro]]
name = "tsu_port"
