# LOG FAULTS
# gatesyn warns and goes on where it cannot apply an SDC line (SDC-002) or
# the rest of a file; any such warning in a synthesis log fails CI.
SYNTH_SDC_WARNINGS := \[SDC-[0-9]+
