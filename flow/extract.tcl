# EXTRACTION
# One set of rules serves every corner, so each loaded corner reads the
# same SPEF.
if {![info exists extract_corners]} { set extract_corners {slow fast} }
set spef [stage_file $extract_name.spef]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef $spef
foreach corner $extract_corners { read_spef -corner $corner $spef }
