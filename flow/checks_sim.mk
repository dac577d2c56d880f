# Simulation checks of the project's own

FLOW_BUILD ?= build
PYTHON ?= python3
checks_dir = $(FLOW_BUILD)/checks/sim

.PHONY: check-scan-shift check-reset-x check-bist check-sim

check-sim: check-scan-shift check-reset-x check-bist

# Scan shift through every chain of every level, from the routed netlists
# The small case passes with its own chain file, and each bad input must fail
# on the rule that it breaks.
check-scan-shift:
	@mkdir -p $(checks_dir)
	@echo "check-scan-shift: tests/cases/scan_small.v must pass with its own chain file"
	@$(PYTHON) scripts/scan_shift.py --case tests/cases/scan_small.v tests/cases/scan_small_chains.tcl scan_small \
		--work $(checks_dir)/scan_small > $(checks_dir)/scan_small.log
	@echo "check-scan-shift: tests/cases/scan_swapped_chains.tcl must fail on the flop order"
	@! $(PYTHON) scripts/scan_shift.py --case tests/cases/scan_small.v tests/cases/scan_swapped_chains.tcl scan_small \
		--work $(checks_dir)/scan_swapped > $(checks_dir)/scan_swapped.log
	@grep '^FAIL scan_small chain 0: flop 1 is a1 in the netlist, b1 in the chain file' $(checks_dir)/scan_swapped.log
	@echo "check-scan-shift: tests/cases/scan_missing_chains.tcl must fail on the flop left out"
	@! $(PYTHON) scripts/scan_shift.py --case tests/cases/scan_small.v tests/cases/scan_missing_chains.tcl scan_small \
		--work $(checks_dir)/scan_missing > $(checks_dir)/scan_missing.log
	@grep '^FAIL scan_small: 1 flops on no chain, first b2' $(checks_dir)/scan_missing.log
	@grep '^FAIL scan_small chain 1: .* for 2 flops, it behaves as 3 stages' $(checks_dir)/scan_missing.log
	@echo "check-scan-shift: tests/cases/scan_small_inverted.v must fail in the shift"
	@! $(PYTHON) scripts/scan_shift.py --case tests/cases/scan_small_inverted.v tests/cases/scan_small_chains.tcl scan_small \
		--work $(checks_dir)/scan_inverted > $(checks_dir)/scan_inverted.log
	@grep '^FAIL scan_small chain 0: .* its output is inverted' $(checks_dir)/scan_inverted.log
	@$(PYTHON) scripts/scan_shift.py --build $(FLOW_BUILD) --work $(checks_dir)/scan_shift
	@echo "check-scan-shift: PASS"

# Four-state reset of the top in RTL, synthesized and routed netlists
check-reset-x:
	@mkdir -p $(checks_dir)
	@echo "check-reset-x: tests/cases/cfg_decoder_no_reset.sv must leave cfg_out_valid unknown"
	@! $(PYTHON) scripts/reset_x.py --views rtl --replace rtl/cfg_decoder.sv=tests/cases/cfg_decoder_no_reset.sv \
		--work $(checks_dir)/reset_x_no_reset > $(checks_dir)/reset_x_no_reset.log
	@grep '^FAIL rtl: cycle [0-9]*: cfg_out_valid is' $(checks_dir)/reset_x_no_reset.log
	@$(PYTHON) scripts/reset_x.py --build $(FLOW_BUILD) --work $(checks_dir)/reset_x
	@echo "check-reset-x: PASS"

# Memory BIST in RTL, synthesized and routed netlists
bist_stuck_macro = u_quad2.g_pair[1].u_pair.g_buffer[0].u_buffer.u_macro

check-bist:
	@mkdir -p $(checks_dir)
	@echo "check-bist: a stuck bit in $(bist_stuck_macro) alone must fail that macro and no other"
	@$(PYTHON) scripts/bist.py --views rtl --macro-model fakeregfile_64x64=tests/cases/fakeregfile_64x64_stuck.sv \
		--stuck-macro '$(bist_stuck_macro)' --expect-fail '$(bist_stuck_macro)' \
		--work $(checks_dir)/bist_one > $(checks_dir)/bist_one.log
	@grep -F 'bist: rtl: run 1: macro 10 fails, $(bist_stuck_macro)' $(checks_dir)/bist_one.log
	@grep -F 'bist: rtl: run 2: reports exactly the expected $(bist_stuck_macro)' $(checks_dir)/bist_one.log
	@echo "check-bist: tests/cases/fakeregfile_64x64_stuck.sv must fail all 16 buffers"
	@! $(PYTHON) scripts/bist.py --views rtl --macro-model fakeregfile_64x64=tests/cases/fakeregfile_64x64_stuck.sv \
		--work $(checks_dir)/bist_stuck > $(checks_dir)/bist_stuck.log
	@grep '^FAIL rtl: BIST run 1 reports a failure (00ffff03) of 16 macros' $(checks_dir)/bist_stuck.log
	@$(PYTHON) scripts/bist.py --build $(FLOW_BUILD) --work $(checks_dir)/bist
	@echo "check-bist: PASS"
