`verilator_config
// Kit cell models and the macro models are not ours to lint
lint_off -file "*/asap7sc7p5t_*"
lint_off -rule SPECIFYIGN
lint_off -file "*tb/models/*"
