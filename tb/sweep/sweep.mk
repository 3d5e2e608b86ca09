# =============================================================================
# sweep.mk : queue region sweep over 4 to 8 streams
# =============================================================================

PDK_ROOT      ?= /opt/pdk
SWEEP_STREAMS ?= 4 5 6 7 8
SWEEP_BUILD   := build/tb/sweep
SWEEP_SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

SWEEP_RTL    := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SWEEP_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")

SWEEP_MODELS := $(SWEEP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SWEEP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach macro,$(SWEEP_MACROS),$(SWEEP_SRAM)/$(macro).v) \
                tb/sweep/sg13g2_slgcp_1.sv

SWEEP_BENCH := tb/ctb_tb_pkg.sv tb/ppi_driver.sv tb/config_sender.sv tb/express_source.sv \
               tb/lane_monitor.sv tb/scoreboard.sv tb/sweep/ctb_sweep_tb.sv

SWEEP_FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs 4 -DFUNCTIONAL -DUNIT_DELAY= \
               -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
               -Wno-ZERODLY -Itb -Irtl --top-module ctb_sweep_tb

.PHONY: sweep
.PRECIOUS: $(SWEEP_BUILD)/streams_%/Vctb_sweep_tb

sweep: $(foreach streams,$(SWEEP_STREAMS),$(SWEEP_BUILD)/streams_$(streams).log)
	@for log in $^; do printf '%-40s %s\n' $$log "$$(grep '^BENCH' $$log)"; done

$(SWEEP_BUILD)/streams_%/Vctb_sweep_tb: $(SWEEP_RTL) $(SWEEP_BENCH) tb/ctb_bench.svh tb/ctb_tests.svh \
                                       tb/ctb_idle_tests.svh tb/ctb_status_tests.svh
	mkdir -p $(SWEEP_BUILD)/streams_$*
	verilator $(SWEEP_FLAGS) -GSTREAMS=$* --Mdir $(SWEEP_BUILD)/streams_$* -o Vctb_sweep_tb \
	  $(SWEEP_MODELS) $(SWEEP_RTL) $(SWEEP_BENCH)

# Each stream count runs the sweep test, which must end with BENCH PASS
$(SWEEP_BUILD)/streams_%.log: $(SWEEP_BUILD)/streams_%/Vctb_sweep_tb
	$< +test=sweep +streams=$* +period_ns=8 > $@.part
	grep -q '^BENCH PASS' $@.part
	mv $@.part $@
