# =============================================================================
# lazurite_eco_fulldeck.toml  Release 1.1 GDS against the kit's full DRC deck
# =============================================================================

# Release 1.1's layout as signed off by signoff/lazurite_eco.toml, which is
# left unchanged and runs the main rules only. This configuration runs drc
# alone (make eco-fulldeck), with the kit's extra rules added to its main
# rules; the result is recorded in runs/fulldeck.rst.
include  = "signoff/lazurite.limits.toml"
design   = "eco/design.json"
patience = 3

[vars]
build = "build/eco"

[files]
synth = "$build/synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[decks]
extra_rules = true
