`verilator_config
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN -file "*/libs.ref/*"
lint_off -rule TIMESCALEMOD -file "*/libs.ref/*"
