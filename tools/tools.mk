# Tool commands: the only place that names them.
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck
SIGNOFF ?= signoff
