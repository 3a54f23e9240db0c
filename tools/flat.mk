# Flat timing runs scripts/flat_timing.tcl in laypnr, which took 80 to 96 s a session on the full
# design where sta took up to 2,021 s.
FLAT_TIMER := $(PNR_TOOL)
FLAT_TIMER_LOG := tools/flat_log.txt
