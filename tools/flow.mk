SYNTHESIS = gatesyn
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

LAYOUT = laypnr -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# laypnr's own repair settings, sourced by the layout stages from the clock
# tree on.
export LAYOUT_SETTINGS := tools/layout_settings.tcl

# KLayout streams the GDS from the final DEF.
STREAM = klayout -b -r
STREAM_VERSION := $(shell klayout -v 2>/dev/null)
