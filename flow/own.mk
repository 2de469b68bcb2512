# The project's own benches beside the locked one (tests/own/README.rst)

OWN_OUT ?= $(abspath $(BUILD))/own
OWN_THREADS ?= 3

# The cell models and RTL order of the review benches (flow/review.mk)
ifeq ($(REVIEW_CELLS),)
$(error flow/own.mk needs REVIEW_CELLS and REVIEW_RTL from flow/review.mk)
endif
OWN_CELLS := $(REVIEW_CELLS)
OWN_RTL := $(REVIEW_RTL)
OWN_BENCH := tests/own/replica_reset_tb.sv
OWN_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -j $(OWN_THREADS) --top-module replica_reset_tb \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style

.PHONY: own-tests own-replica-reset own-replica-reset-bad

own-tests: own-replica-reset own-replica-reset-bad

$(OWN_OUT)/rtl/Vreplica_reset_tb: $(OWN_RTL) $(OWN_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/rtl
	$(OWN_VERILATOR) -Mdir $(OWN_OUT)/rtl $(OWN_RTL) tb/models/fakeregfile_32x46.sv $(OWN_BENCH) $(OWN_CELLS) \
		> $(OWN_OUT)/rtl_build.log 2>&1

# The replica registers' clock gate without the rx reset in its enable
$(OWN_OUT)/replica_gate/Vreplica_reset_tb: $(OWN_RTL) $(OWN_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/replica_gate
	sed -e 's/assign replica_enable = !run || /assign replica_enable = /' rtl/lane/enc_recombine.sv \
		> $(OWN_OUT)/replica_gate/enc_recombine.sv
	! cmp -s rtl/lane/enc_recombine.sv $(OWN_OUT)/replica_gate/enc_recombine.sv
	$(OWN_VERILATOR) -Mdir $(OWN_OUT)/replica_gate \
		$(filter-out rtl/lane/enc_recombine.sv,$(OWN_RTL)) $(OWN_OUT)/replica_gate/enc_recombine.sv \
		tb/models/fakeregfile_32x46.sv $(OWN_BENCH) $(OWN_CELLS) > $(OWN_OUT)/replica_gate_build.log 2>&1

own-replica-reset: $(OWN_OUT)/rtl/Vreplica_reset_tb
	$< +reset_slot=14 > $(OWN_OUT)/replica_reset.log 2>&1 || true
	tail -8 $(OWN_OUT)/replica_reset.log
	test "$$(grep '^BENCH ' $(OWN_OUT)/replica_reset.log)" = "BENCH PASS"

# Must fail, in the first block after each lane's reset that has a replica
own-replica-reset-bad: $(OWN_OUT)/replica_gate/Vreplica_reset_tb
	$< +reset_slot=14 > $(OWN_OUT)/replica_reset_bad.log 2>&1 || true
	grep -v '^note' $(OWN_OUT)/replica_reset_bad.log | tail -12
	grep -q '^BENCH FAIL' $(OWN_OUT)/replica_reset_bad.log
	grep -q '^ERROR lane 0 .*after the rx reset' $(OWN_OUT)/replica_reset_bad.log
