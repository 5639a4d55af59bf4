`verilator_config
// scan_in is stitched by the flow after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/shiba_veu.sv" -match "*scan_in*"
// verb bits 127:124 are reserved and ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/veu_sequencer.sv" -match "*'verb'[127:124]*"
