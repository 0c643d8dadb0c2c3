# ----------------------------------------------------------------------
# ports.sdc
# Port drivers, loads and budgets
# ----------------------------------------------------------------------

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# North stream ports
set north_inputs  [get_ports {in_data[*] in_valid out_ready}]
set north_outputs [get_ports {in_ready out_data[*] out_valid}]
set_load 3 $north_outputs

# South register, test and reset ports
set south_inputs  [get_ports {rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_en scan_in[*] mbist_start}]
set south_outputs [get_ports {reg_ack reg_rdata[*] scan_out[*] mbist_done mbist_fail}]
set_load 8 $south_outputs

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max $north_budget $north_inputs
set_input_delay  {*}$outside -min 0   $north_inputs
set_output_delay {*}$outside -max $north_budget $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs

set_input_delay  {*}$outside -max $south_budget $south_inputs
set_input_delay  {*}$outside -min 0   $south_inputs
set_output_delay {*}$outside -max $south_budget $south_outputs
set_output_delay {*}$outside -min 0   $south_outputs
