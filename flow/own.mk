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
	--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Itests/own
OWN_INCLUDES := tests/own/enc_top_ports.svh

# A bench built on the RTL: $(call own_build,FOLDER,TOP,BENCH)
define own_build
	mkdir -p $(OWN_OUT)/$(1)
	$(OWN_VERILATOR) --top-module $(2) -Mdir $(OWN_OUT)/$(1) $(OWN_RTL) tb/models/fakeregfile_32x46.sv \
		$(3) $(OWN_CELLS) > $(OWN_OUT)/$(1)_build.log 2>&1
endef

# The sed script of each copy that must fail; the rule of each copy below
# says what it lacks
OWN_REPLICA_SED := s/assign replica_enable = !run || /assign replica_enable = /
OWN_LMS_SED := s/\(take_[a-z]*\[i\] = \)run && /\1/
OWN_RX_PORT_SED := s/cancel_valid <= lane_run && /cancel_valid <= /
OWN_REQUEST_SED := s/^\( *\)request_valid <= 1.b0;$$/\1;/

# A bench built on the RTL with one file changed by a sed script, which must
# change it: $(call own_build_copy,FOLDER,TOP,BENCH,RTL FILE,SED SCRIPT)
define own_build_copy
	mkdir -p $(OWN_OUT)/$(1)
	sed -e '$(5)' $(4) > $(OWN_OUT)/$(1)/$(notdir $(4))
	! cmp -s $(4) $(OWN_OUT)/$(1)/$(notdir $(4))
	$(OWN_VERILATOR) --top-module $(2) -Mdir $(OWN_OUT)/$(1) \
		$(filter-out $(4),$(OWN_RTL)) $(OWN_OUT)/$(1)/$(notdir $(4)) \
		tb/models/fakeregfile_32x46.sv $(3) $(OWN_CELLS) > $(OWN_OUT)/$(1)_build.log 2>&1
endef

.PHONY: own-tests own-replica-reset own-replica-reset-bad own-lms-reset own-lms-reset-bad own-lms-reset-port-bad \
	own-request-reset own-request-reset-bad

own-tests: own-replica-reset own-replica-reset-bad own-lms-reset own-lms-reset-bad own-lms-reset-port-bad \
	own-request-reset own-request-reset-bad

$(OWN_OUT)/rtl/Vreplica_reset_tb: $(OWN_RTL) $(OWN_BENCH) $(OWN_INCLUDES) tb/models/fakeregfile_32x46.sv
	$(call own_build,rtl,replica_reset_tb,$(OWN_BENCH))

# The replica registers' clock gate without the rx reset in its enable
$(OWN_OUT)/replica_gate/Vreplica_reset_tb: $(OWN_RTL) $(OWN_BENCH) $(OWN_INCLUDES) tb/models/fakeregfile_32x46.sv
	$(call own_build_copy,replica_gate,replica_reset_tb,$(OWN_BENCH),rtl/lane/enc_recombine.sv,$(OWN_REPLICA_SED))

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

$(OWN_OUT)/lms_rtl/Vlms_reset_tb: $(OWN_RTL) $(OWN_LMS_BENCH) $(OWN_INCLUDES) tb/models/fakeregfile_32x46.sv
	$(call own_build,lms_rtl,lms_reset_tb,$(OWN_LMS_BENCH))

# The gradient's take terms without the rx reset
$(OWN_OUT)/lms_take/Vlms_reset_tb: $(OWN_RTL) $(OWN_LMS_BENCH) $(OWN_INCLUDES) tb/models/fakeregfile_32x46.sv
	$(call own_build_copy,lms_take,lms_reset_tb,$(OWN_LMS_BENCH),rtl/lane/enc_short_lms.sv,$(OWN_LMS_SED))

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
$(OWN_OUT)/rx_port/Vlms_reset_tb: $(OWN_RTL) $(OWN_LMS_BENCH) $(OWN_INCLUDES) tb/models/fakeregfile_32x46.sv
	$(call own_build_copy,rx_port,lms_reset_tb,$(OWN_LMS_BENCH),rtl/top/enc_rx_port.sv,$(OWN_RX_PORT_SED))

# Must fail on a valid word just after the one-cycle reset
own-lms-reset-port-bad: $(OWN_OUT)/rx_port/Vlms_reset_tb
	$< +reset_cycles=1 > $(OWN_OUT)/lms_reset_port_bad.log 2>&1 || true
	grep -v '^note' $(OWN_OUT)/lms_reset_port_bad.log | tail -12
	grep -q '^BENCH FAIL' $(OWN_OUT)/lms_reset_port_bad.log
	grep -q '^ERROR lane [0-3] cancel_valid after the rx reset' $(OWN_OUT)/lms_reset_port_bad.log

$(OWN_OUT)/request_rtl/Vrequest_reset_tb: $(OWN_RTL) $(OWN_REQUEST_BENCH) $(OWN_INCLUDES) tb/models/fakeregfile_32x46.sv
	$(call own_build,request_rtl,request_reset_tb,$(OWN_REQUEST_BENCH))

# The request port register without its reset of request_valid
$(OWN_OUT)/request_valid/Vrequest_reset_tb: $(OWN_RTL) $(OWN_REQUEST_BENCH) $(OWN_INCLUDES) tb/models/fakeregfile_32x46.sv
	$(call own_build_copy,request_valid,request_reset_tb,$(OWN_REQUEST_BENCH),rtl/top/enc_port_regs.sv,$(OWN_REQUEST_SED))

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
