`verilator_config

// Kit models are not the project's code
lint_off -file "*/platforms/asap7/verilog/*"
