# VIEWS
# Timer warnings that the SDC read-back of the hand-off views accepts.
# STA-3793: in shift, scan_mode holds the partitions' rst_mc_n pins, and a
# timing model cannot carry that constant inside. The partition's own shift
# timing is signed off at its level.
VIEWS_ACCEPTED_WARNINGS := STA-3793
