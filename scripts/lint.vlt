`verilator_config
// the kit's cell models are read only for the clock gate
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule TIMESCALEMOD
lint_off -rule SPECIFYIGN
// bench packages are read only for the macro models' fault variables
lint_off -file "tb/*"
