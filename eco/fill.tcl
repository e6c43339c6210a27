# Filler cells

# Fill the gaps in the rows and join the fillers' supplies
read_db $::env(ODB_IN)
filler_placement $::env(FILL_CELLS)
global_connect

# Check the placement and save
check_placement -verbose
write_db $::env(ODB_OUT)
