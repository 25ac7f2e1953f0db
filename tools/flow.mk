SYNTHESIS = gatesyn
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)

LAYOUT = laypnr -exit
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)

# laypnr draws no pictures, so OpenROAD renders the placed DEF off screen.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
