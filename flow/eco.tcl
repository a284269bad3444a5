# IR drop ECO on the routed database

# Read the timing-closed routed database
read_db $::env(ECO_INPUT_ODB)
read_sdc $::env(FLOW_SDC_FILE)

# The straps, vias and spread clock buffers of the ECO follow the virus drop maps of this database. Until they are
# known the ECO changes nothing, so the written database equals the routed one.
write_db $::env(ECO_OUTPUT_ODB)
