set design $::env(DESIGN_NAME)
set folder $::env(HANDOFF_FOLDER)

read_db $::env(RESULTS_DIR)/$::env(HANDOFF_STAGE).odb
file mkdir $folder
write_verilog $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_power.v
