# EXTRACTION
# The technology LEF gives the cuts no resistance, so the extractor would
# count every via as a short. They take the platform's via values (ohms)
# here and get their own back before the database is written.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set kit_ohms {}
foreach {layer ohms} $cut_ohms {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lappend kit_ohms $tech_layer [$tech_layer getResistance]
  $tech_layer setResistance $ohms
}
define_process_corner -ext_model_index 0 X

