# ---------------------------------------------------------------------------
# srspm_eco.toml   Sign-off of the metal-only ECO on the base layout
# ---------------------------------------------------------------------------

include = ["signoff/srspm.limits.toml", "signoff/srspm.common.toml"]
design  = "eco/design.json"

# The ECO's netlist is the synthesis of the patched RTL copy, since no tool
# computes a functional patch. Its layout is the base's final database with
# the change mapped onto spare cells.
[vars]
layout = "build/eco/flow/6_final"

[files]
synth = "build/eco/synth/srspm.v"
def   = "$layout.def"
gds   = "$layout.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srspm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srspm_shift.sdc"]

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------

[frozen]
start  = "build/flow/6_final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell, the clock tree, the pins and the outline of the signed-off base stay as they are"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# The views of the release are the ECO's, built again by make eco-views from
# its final layout.
[[rebuilt]]
committed = "views/srspm.lef"
built     = "build/eco/views/srspm.lef"

[[rebuilt]]
committed = "views/srspm_*.lib"
built     = "build/eco/views/srspm_*.lib"
