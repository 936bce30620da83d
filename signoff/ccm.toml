include = ["signoff/ccm.limits.toml", "signoff/ccm_common.toml", "signoff/decks/$decks.toml"]
design = "design.json"
# The block is large, so every tool of the run gets three times its usual time.
patience = 3

# DECKS
# The whole DRC deck, the kit's extra rules and density included, runs with -D decks=full.
[vars]
decks = "main"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ccm_func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/ccm_shift.sdc"]
corners = ["slow_1p08V_125C", "fast_1p32V_m40C"]
