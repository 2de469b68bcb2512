# Tests of the review of the late architecture changes (doc/design_review.rst)

REVIEW_OUT ?= $(abspath $(BUILD))/review
REVIEW_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
REVIEW_CELLS := $(foreach name,SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 INVBUF_RVT_TT_201020,\
	-v $(KIT_CELLS)/asap7sc7p5t_$(name).v)
REVIEW_RTL := rtl/common/enc_pkg.sv $(filter-out rtl/common/enc_pkg.sv,$(wildcard rtl/common/*.sv)) \
	$(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv)
REVIEW_BENCH := tb/review/enc_review_tb.sv
REVIEW_FIFO_RTL := rtl/common/enc_sync.sv rtl/common/enc_clock_gate.sv

REVIEW_STEPS := review-loop review-loop-bad review-phase review-phase-1.1 review-shift review-fifo-start review-fifo-start-bad \
	review-latency review-latency-bad review-quiet review-quiet-bad review-rx-window review-write-cut \
	review-replay

.PHONY: review-tests $(REVIEW_STEPS)

# Every step runs, so that one log shows all that fails
review-tests:
	@passed=0; failed=0; \
	for step in $(REVIEW_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "=== $$step passed"; \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "review-tests: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Model runs
review-loop:
	$(PYTHON) model/review_loop.py

# Must fail: 2,048 cycles are too few for mu 0 to converge
review-loop-bad:
	mkdir -p $(REVIEW_OUT)
	! $(PYTHON) model/review_loop.py --cycles 2048 > $(REVIEW_OUT)/loop_bad.log 2>&1
	grep -q '^MISS every mu converges' $(REVIEW_OUT)/loop_bad.log

review-phase:
	$(PYTHON) model/review_phase.py

# Must fail: the lanes of release 1.1 have no window shift, so both windows
# hold only a small part of the drift (DR-24)
review-phase-1.1:
	mkdir -p $(REVIEW_OUT)
	! $(PYTHON) model/review_phase.py --release 1.1 > $(REVIEW_OUT)/phase_1.1.log 2>&1
	grep -q '^MISS echo window holds a drift within one period' $(REVIEW_OUT)/phase_1.1.log
	grep -q '^REVIEW FAIL phase' $(REVIEW_OUT)/phase_1.1.log
	grep '^MISS' $(REVIEW_OUT)/phase_1.1.log
	@echo "release 1.1 fails the phase review, as it must"

# A window_shift step while the lane adapts, with the coefficients left as
# they are and moved by timing recovery
review-shift:
	$(PYTHON) model/review_shift.py

# Start-up of the mesochronous FIFO in four-state simulation, and a copy that
# aligns three words further back, which must fail on the words that no
# write has reached
review-fifo-start:
	mkdir -p $(REVIEW_OUT)
	iverilog -g2012 -o $(REVIEW_OUT)/fifo_start -s enc_fifo_start_tb tb/review/enc_fifo_start_tb.sv \
		$(REVIEW_FIFO_RTL) rtl/lane/enc_meso_fifo.sv $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		> $(REVIEW_OUT)/fifo_start_compile.log 2>&1
	for phase in 3 10 50 90 97; do \
		vvp -n $(REVIEW_OUT)/fifo_start +phase=$$phase > $(REVIEW_OUT)/fifo_start_$$phase.log || exit 1; \
		grep -q '^REVIEW PASS fifo_start' $(REVIEW_OUT)/fifo_start_$$phase.log || { cat $(REVIEW_OUT)/fifo_start_$$phase.log; exit 1; }; \
	done

review-fifo-start-bad:
	mkdir -p $(REVIEW_OUT)
	sed -e "s/from_gray(write_pointer_synced) - 3'd1/from_gray(write_pointer_synced) - 3'd3/" \
		rtl/lane/enc_meso_fifo.sv > $(REVIEW_OUT)/enc_meso_fifo_early.sv
	! cmp -s rtl/lane/enc_meso_fifo.sv $(REVIEW_OUT)/enc_meso_fifo_early.sv
	iverilog -g2012 -o $(REVIEW_OUT)/fifo_start_bad -s enc_fifo_start_tb tb/review/enc_fifo_start_tb.sv \
		$(REVIEW_FIFO_RTL) $(REVIEW_OUT)/enc_meso_fifo_early.sv $(KIT_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		> $(REVIEW_OUT)/fifo_start_bad_compile.log 2>&1
	vvp -n $(REVIEW_OUT)/fifo_start_bad > $(REVIEW_OUT)/fifo_start_bad.log
	grep -q '^REVIEW FAIL fifo_start' $(REVIEW_OUT)/fifo_start_bad.log
	grep -q '^MISS phase 50% writer delay 0: read word 10101010' $(REVIEW_OUT)/fifo_start_bad.log

# Review bench on the RTL, and on two altered copies that must fail
$(REVIEW_OUT)/rtl/Venc_review_tb: $(REVIEW_RTL) $(REVIEW_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(REVIEW_OUT)/rtl
	verilator --binary --timing -j $(REVIEW_THREADS) --top-module enc_review_tb -Mdir $(REVIEW_OUT)/rtl \
		--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		$(REVIEW_RTL) tb/models/fakeregfile_32x46.sv $(REVIEW_BENCH) $(REVIEW_CELLS) > $(REVIEW_OUT)/rtl_build.log 2>&1

# TX FIFO write pointer cleared by every tx reset, as before DR-21
$(REVIEW_OUT)/fifo_reset/Venc_review_tb: $(REVIEW_RTL) $(REVIEW_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(REVIEW_OUT)/fifo_reset
	sed -e 's/\.tx_por_n     (tx_por_run),/.tx_por_n     (tx_por_run \& tx_run),/' rtl/lane/enc_lane.sv \
		> $(REVIEW_OUT)/fifo_reset/enc_lane.sv
	! cmp -s rtl/lane/enc_lane.sv $(REVIEW_OUT)/fifo_reset/enc_lane.sv
	verilator --binary --timing -j $(REVIEW_THREADS) --top-module enc_review_tb -Mdir $(REVIEW_OUT)/fifo_reset \
		--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		$(filter-out rtl/lane/enc_lane.sv,$(REVIEW_RTL)) $(REVIEW_OUT)/fifo_reset/enc_lane.sv \
		tb/models/fakeregfile_32x46.sv $(REVIEW_BENCH) $(REVIEW_CELLS) > $(REVIEW_OUT)/fifo_reset_build.log 2>&1

# Quiet time of 32 cycles in place of 64
$(REVIEW_OUT)/short_quiet/Venc_review_tb: $(REVIEW_RTL) $(REVIEW_BENCH) tb/models/fakeregfile_32x46.sv
	mkdir -p $(REVIEW_OUT)/short_quiet
	sed -e 's/assign quiet_done = quiet_count\[6\];/assign quiet_done = quiet_count[5];/' rtl/top/enc_mgmt.sv \
		> $(REVIEW_OUT)/short_quiet/enc_mgmt.sv
	! cmp -s rtl/top/enc_mgmt.sv $(REVIEW_OUT)/short_quiet/enc_mgmt.sv
	verilator --binary --timing -j $(REVIEW_THREADS) --top-module enc_review_tb -Mdir $(REVIEW_OUT)/short_quiet \
		--x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
		$(filter-out rtl/top/enc_mgmt.sv,$(REVIEW_RTL)) $(REVIEW_OUT)/short_quiet/enc_mgmt.sv \
		tb/models/fakeregfile_32x46.sv $(REVIEW_BENCH) $(REVIEW_CELLS) > $(REVIEW_OUT)/short_quiet_build.log 2>&1

# One bench run: $(1) build, $(2) test, $(3) log name, $(4) more plusargs
review_run = $(REVIEW_OUT)/$(1)/Venc_review_tb +test=$(2) $(4) > $(REVIEW_OUT)/$(3).log 2>&1; \
	grep -v '^check ' $(REVIEW_OUT)/$(3).log | tail -40

review-latency: $(REVIEW_OUT)/rtl/Venc_review_tb
	$(call review_run,rtl,latency,latency)
	grep -q '^REVIEW PASS latency' $(REVIEW_OUT)/latency.log
	$(call review_run,rtl,latency,latency_edges,+phase0=97 +phase1=99 +phase2=1 +phase3=45)
	grep -q '^REVIEW PASS latency' $(REVIEW_OUT)/latency_edges.log

review-latency-bad: $(REVIEW_OUT)/fifo_reset/Venc_review_tb
	$(call review_run,fifo_reset,latency,latency_bad)
	grep -q '^REVIEW FAIL latency' $(REVIEW_OUT)/latency_bad.log
	grep -q '^MISS latency equal to the power-on latency: tx alone' $(REVIEW_OUT)/latency_bad.log

review-quiet: $(REVIEW_OUT)/rtl/Venc_review_tb
	$(call review_run,rtl,quiet,quiet)
	grep -q '^REVIEW PASS quiet' $(REVIEW_OUT)/quiet.log

review-quiet-bad: $(REVIEW_OUT)/short_quiet/Venc_review_tb
	$(call review_run,short_quiet,quiet,quiet_bad)
	grep -q '^REVIEW FAIL quiet' $(REVIEW_OUT)/quiet_bad.log
	grep -q '^MISS mgmt_in_ready low in cycles 0 to 63' $(REVIEW_OUT)/quiet_bad.log

review-rx-window: $(REVIEW_OUT)/rtl/Venc_review_tb
	$(call review_run,rtl,rx_window,rx_window)
	grep -q '^REVIEW PASS rx_window' $(REVIEW_OUT)/rx_window.log

review-write-cut: $(REVIEW_OUT)/rtl/Venc_review_tb
	$(call review_run,rtl,write_cut,write_cut)
	grep -q '^REVIEW PASS write_cut' $(REVIEW_OUT)/write_cut.log

# Register changes while the lanes adapt, replayed by the model; the replay
# also rejects five altered rules. The bench and RTL here are release 1.1's,
# whose lane_ctrl has no window_shift.
review-replay: $(REVIEW_OUT)/rtl/Venc_review_tb
	$(call review_run,rtl,changes,changes,+dump=$(REVIEW_OUT)/changes.txt)
	grep -q '^REVIEW PASS changes' $(REVIEW_OUT)/changes.log
	$(PYTHON) model/review_replay.py --release 1.1 $(REVIEW_OUT)/changes.txt
