# ROUTED LAYOUT
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# EXTRACTION
# Both corners of the threshold swap read this one SPEF, since the platform
# has one set of extraction rules.
source [file join [file dirname [info script]] route_edit.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
