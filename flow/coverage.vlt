`verilator_config
// only the rtl is measured
coverage_off -file "*tests/*"
coverage_off -file "*sim/ecp5/*"
