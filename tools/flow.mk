export THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

# synthesis: the script reads the level, sources and constraints from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) --run-record $(@D)/synth.run.json $(SYNTH_SCRIPT)

# place and route: plain OpenROAD Tcl, one script per stage
PNR_RUN = $(PNR) -threads $(THREADS) -no_init -no_splash -exit

# the top's last repair, in rounds on extracted wires, is a command of laypnr's own
export ECO_ROUNDS := tools/eco_rounds.tcl

# the closing rounds try each repair and take it back if it loses
export TRIALS := tools/trial.tcl

# timing views come from a session of the layout tool, one corner each
VIEW_RUN = $(PNR_RUN)

# equivalence, from a job file that names the reference, netlist and hints
EQCHECK_RUN = $(EQCHECK) --config
