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
OWN_LMS_BENCH := tests/own/lms_reset_tb.sv
OWN_REQUEST_BENCH := tests/own/request_reset_tb.sv
OWN_VERILATOR := verilator --binary --timing --timescale 1ns/1fs -j $(OWN_THREADS) \
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style

.PHONY: own-tests own-replica-reset own-replica-reset-bad own-lms-reset own-lms-reset-bad own-lms-reset-port-bad \
	own-request-reset own-request-reset-bad

own-tests: own-replica-reset own-replica-reset-bad own-lms-reset own-lms-reset-bad own-lms-reset-port-bad \
	own-request-reset own-request-reset-bad

$(OWN_OUT)/rtl/Vreplica_reset_tb: $(OWN_RTL) $(OWN_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/rtl
	$(OWN_VERILATOR) --top-module replica_reset_tb -Mdir $(OWN_OUT)/rtl $(OWN_RTL) tb/models/fakeregfile_32x46.sv $(OWN_BENCH) $(OWN_CELLS) \
		> $(OWN_OUT)/rtl_build.log 2>&1

# The replica registers' clock gate without the rx reset in its enable
$(OWN_OUT)/replica_gate/Vreplica_reset_tb: $(OWN_RTL) $(OWN_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/replica_gate
	sed -e 's/assign replica_enable = !run || /assign replica_enable = /' rtl/lane/enc_recombine.sv \
		> $(OWN_OUT)/replica_gate/enc_recombine.sv
	! cmp -s rtl/lane/enc_recombine.sv $(OWN_OUT)/replica_gate/enc_recombine.sv
	$(OWN_VERILATOR) --top-module replica_reset_tb -Mdir $(OWN_OUT)/replica_gate \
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

$(OWN_OUT)/lms_rtl/Vlms_reset_tb: $(OWN_RTL) $(OWN_LMS_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/lms_rtl
	$(OWN_VERILATOR) --top-module lms_reset_tb -Mdir $(OWN_OUT)/lms_rtl $(OWN_RTL) tb/models/fakeregfile_32x46.sv \
		$(OWN_LMS_BENCH) $(OWN_CELLS) > $(OWN_OUT)/lms_rtl_build.log 2>&1

# The gradient's take terms without the rx reset
$(OWN_OUT)/lms_take/Vlms_reset_tb: $(OWN_RTL) $(OWN_LMS_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/lms_take
	sed -e 's/\(take_[a-z]*\[i\] = \)run && /\1/' rtl/lane/enc_short_lms.sv > $(OWN_OUT)/lms_take/enc_short_lms.sv
	! cmp -s rtl/lane/enc_short_lms.sv $(OWN_OUT)/lms_take/enc_short_lms.sv
	$(OWN_VERILATOR) --top-module lms_reset_tb -Mdir $(OWN_OUT)/lms_take \
		$(filter-out rtl/lane/enc_short_lms.sv,$(OWN_RTL)) $(OWN_OUT)/lms_take/enc_short_lms.sv \
		tb/models/fakeregfile_32x46.sv $(OWN_LMS_BENCH) $(OWN_CELLS) > $(OWN_OUT)/lms_take_build.log 2>&1

own-lms-reset: $(OWN_OUT)/lms_rtl/Vlms_reset_tb
	$< +reset_cycles=1 > $(OWN_OUT)/lms_reset.log 2>&1 || true
	tail -8 $(OWN_OUT)/lms_reset.log
	test "$$(grep '^BENCH ' $(OWN_OUT)/lms_reset.log)" = "BENCH PASS"

# Must fail on a coefficient read after the one-cycle reset
own-lms-reset-bad: $(OWN_OUT)/lms_take/Vlms_reset_tb
	$< +reset_cycles=1 > $(OWN_OUT)/lms_reset_bad.log 2>&1 || true
	grep -v '^note' $(OWN_OUT)/lms_reset_bad.log | tail -12
	grep -q '^BENCH FAIL' $(OWN_OUT)/lms_reset_bad.log
	grep -q '^ERROR lane [0-3] [a-z]*_coef .*after the rx reset' $(OWN_OUT)/lms_reset_bad.log

# The rx port's cancelled-sample valid without the lane's delayed reset
$(OWN_OUT)/rx_port/Vlms_reset_tb: $(OWN_RTL) $(OWN_LMS_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/rx_port
	sed -e 's/cancel_valid <= lane_run && /cancel_valid <= /' rtl/top/enc_rx_port.sv > $(OWN_OUT)/rx_port/enc_rx_port.sv
	! cmp -s rtl/top/enc_rx_port.sv $(OWN_OUT)/rx_port/enc_rx_port.sv
	$(OWN_VERILATOR) --top-module lms_reset_tb -Mdir $(OWN_OUT)/rx_port \
		$(filter-out rtl/top/enc_rx_port.sv,$(OWN_RTL)) $(OWN_OUT)/rx_port/enc_rx_port.sv \
		tb/models/fakeregfile_32x46.sv $(OWN_LMS_BENCH) $(OWN_CELLS) > $(OWN_OUT)/rx_port_build.log 2>&1

# Must fail on a valid word just after the one-cycle reset
own-lms-reset-port-bad: $(OWN_OUT)/rx_port/Vlms_reset_tb
	$< +reset_cycles=1 > $(OWN_OUT)/lms_reset_port_bad.log 2>&1 || true
	grep -v '^note' $(OWN_OUT)/lms_reset_port_bad.log | tail -12
	grep -q '^BENCH FAIL' $(OWN_OUT)/lms_reset_port_bad.log
	grep -q '^ERROR lane [0-3] cancel_valid after the rx reset' $(OWN_OUT)/lms_reset_port_bad.log

$(OWN_OUT)/request_rtl/Vrequest_reset_tb: $(OWN_RTL) $(OWN_REQUEST_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/request_rtl
	$(OWN_VERILATOR) --top-module request_reset_tb -Mdir $(OWN_OUT)/request_rtl $(OWN_RTL) tb/models/fakeregfile_32x46.sv \
		$(OWN_REQUEST_BENCH) $(OWN_CELLS) > $(OWN_OUT)/request_rtl_build.log 2>&1

# The request port register without its reset of request_valid
$(OWN_OUT)/request_valid/Vrequest_reset_tb: $(OWN_RTL) $(OWN_REQUEST_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(OWN_OUT)/request_valid
	sed -e 's/^\( *\)request_valid <= 1.b0;$$/\1;/' rtl/top/enc_port_regs.sv > $(OWN_OUT)/request_valid/enc_port_regs.sv
	! cmp -s rtl/top/enc_port_regs.sv $(OWN_OUT)/request_valid/enc_port_regs.sv
	$(OWN_VERILATOR) --top-module request_reset_tb -Mdir $(OWN_OUT)/request_valid \
		$(filter-out rtl/top/enc_port_regs.sv,$(OWN_RTL)) $(OWN_OUT)/request_valid/enc_port_regs.sv \
		tb/models/fakeregfile_32x46.sv $(OWN_REQUEST_BENCH) $(OWN_CELLS) > $(OWN_OUT)/request_valid_build.log 2>&1

own-request-reset: $(OWN_OUT)/request_rtl/Vrequest_reset_tb
	$< > $(OWN_OUT)/request_reset.log 2>&1 || true
	tail -8 $(OWN_OUT)/request_reset.log
	test "$$(grep '^BENCH ' $(OWN_OUT)/request_reset.log)" = "BENCH PASS"

# Must fail on a response that no request after the reset asked for
own-request-reset-bad: $(OWN_OUT)/request_valid/Vrequest_reset_tb
	$< > $(OWN_OUT)/request_reset_bad.log 2>&1 || true
	grep -v '^note' $(OWN_OUT)/request_reset_bad.log | tail -12
	grep -q '^BENCH FAIL' $(OWN_OUT)/request_reset_bad.log
	grep -q '^ERROR response with no request' $(OWN_OUT)/request_reset_bad.log
