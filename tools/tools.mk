# synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_COMMAND = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# place and route, through the flow's OpenROAD command line
export OPENROAD_EXE = $(shell command -v laypnr)
LAYOUT_COMMAND = $(OPENROAD_EXE) -no_splash -exit

# pictures, which the layout tool does not draw
PICTURE_COMMAND = openroad -no_splash -exit
