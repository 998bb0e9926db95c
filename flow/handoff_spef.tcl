# ----------------------------------------------------------------------------
# handoff_spef.tcl    Parasitics of the routed tile at one corner
# ----------------------------------------------------------------------------
# The same extraction as the flow's final report: the platform's layer values,
# the M8 and M9 resistance of layer_rc.tcl and the kit's one set of rules.

# The libraries are read first, as in the flow. Without them the extraction
# left out every via's resistance.
set corner $::env(HANDOFF_CORNER)
foreach lib [concat $::env(${corner}_NLDM_DFF_LIB_FILE) $::env(${corner}_NLDM_LIB_FILES) \
               $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
