# The engine bench's runs of release 1.4's repairs, which must fail on release 1.3 and pass on 1.4

ifndef RELEASE14_BENCH_MK
RELEASE14_BENCH_MK := 1

include mk/gate.mk

RELEASE14_SRC         ?= build/release14/src
RELEASE14_BENCH_DIR   := build/release14/bench
RELEASE14_BENCH_TESTS := write_edge start_hreset error_again short_pulse credit_pulse pll_pins
RELEASE14_BENCH_TB    := $(RELEASE14_SRC)/tb/sgm_engine_tb.sv $(RELEASE14_SRC)/tb/sgm_engine_probes.sv

# Patched trees of both releases' RTL, and both releases' final netlists. Release 1.3's tree is made
# by make eco2-sources at 4e54079.
RELEASE14_BENCH_OLD_SRC ?= build/eco2/src
RELEASE14_BENCH_NEW_SRC ?= $(RELEASE14_SRC)
RELEASE14_GATE_OLD      ?= build/eco2/final/$(TOP).v build/part_spares/final/$(PART).v
RELEASE14_GATE_NEW      ?= $(TOP_RELEASE_FINAL)/$(TOP).v $(PART_RELEASE_FINAL)/$(PART).v

# The bench runs here with the probes that watch the PLL's setup pins and partition 0's row credits,
# which sign-off's bench may not have. The globs are left to the shell, since the patched trees may not
# exist when make reads this file.
release14_bench_sources = $(1)/models/sgm_pll_env.sv $(1)/models/sgm_pll.v $(1)/models/fakeram*.v \
                          $(1)/rtl/common/*.sv $(1)/rtl/part/*.sv $(1)/rtl/spine/*.sv $(1)/rtl/sgm_engine.sv \
                          $(RELEASE14_BENCH_TB)
release14_gate_sources  = $(call gate_sources,top,$(1) $(RELEASE14_BENCH_TB))

# A run passes when its last line is BENCH PASS and no BENCH FAIL came before it. A run fails as
# expected only when the bench started and printed BENCH FAIL itself, so a build error never counts
# as the failure sought.
#   $(call release14_bench_expect,pass|fail,log)
define release14_bench_expect
	grep -q '^sgm_engine_tb: test ' $(2) || (echo "$(2): the bench did not start"; exit 1)
	if [ "$(1)" = pass ]; then \
	  test "$$(tail -n 1 $(2))" = "BENCH PASS" && ! grep -q '^BENCH FAIL' $(2) \
	    || (echo "$(2): failed, expected to pass"; grep '^BENCH FAIL' $(2) | head -5; exit 1); \
	else \
	  grep -q '^BENCH FAIL' $(2) && ! grep -qx 'BENCH PASS' $(2) \
	    || (echo "$(2): passed, expected to fail"; exit 1); \
	fi
	echo "$(2): $(1)ed as expected: $$(grep '^BENCH ' $(2) | tail -n 1)"
endef

RELEASE14_BENCH_OLD_RUNS      := $(addprefix release14-bench-old-,$(RELEASE14_BENCH_TESTS))
RELEASE14_BENCH_NEW_RUNS      := $(addprefix release14-bench-new-,$(RELEASE14_BENCH_TESTS))
RELEASE14_BENCH_GATE_OLD_RUNS := $(addprefix release14-bench-gate-old-,$(RELEASE14_BENCH_TESTS))
RELEASE14_BENCH_GATE_NEW_RUNS := $(addprefix release14-bench-gate-new-,$(RELEASE14_BENCH_TESTS))

.PHONY: release14-bench-old release14-bench-new release14-bench-gate-old release14-bench-gate-new \
        $(RELEASE14_BENCH_OLD_RUNS) $(RELEASE14_BENCH_NEW_RUNS) $(RELEASE14_BENCH_GATE_OLD_RUNS) \
        $(RELEASE14_BENCH_GATE_NEW_RUNS)

# One simulation at a time, since each takes the thread budget
.NOTPARALLEL: release14-bench-old release14-bench-new release14-bench-gate-old release14-bench-gate-new

release14-bench-old: $(RELEASE14_BENCH_OLD_RUNS)
release14-bench-new: $(RELEASE14_BENCH_NEW_RUNS)
release14-bench-gate-old: $(RELEASE14_BENCH_GATE_OLD_RUNS)
release14-bench-gate-new: $(RELEASE14_BENCH_GATE_NEW_RUNS)

# A failing run may also end the simulator with an error, so its exit status is left to the log's check.
$(RELEASE14_BENCH_OLD_RUNS): release14-bench-old-%: $(RELEASE14_SRC)/applied
	test -f $(RELEASE14_BENCH_OLD_SRC)/rtl/sgm_engine.sv || (echo "no release 1.3 tree in $(RELEASE14_BENCH_OLD_SRC)"; exit 1)
	mkdir -p $(RELEASE14_BENCH_DIR)/rtl_old
	$(call simulate,sgm_engine_tb,$(call release14_bench_sources,$(RELEASE14_BENCH_OLD_SRC)),+test=$*,$(RELEASE14_BENCH_DIR)/rtl_old/$*.log) || true
	$(call release14_bench_expect,fail,$(RELEASE14_BENCH_DIR)/rtl_old/$*.log)

$(RELEASE14_BENCH_NEW_RUNS): release14-bench-new-%: $(RELEASE14_SRC)/applied
	mkdir -p $(RELEASE14_BENCH_DIR)/rtl_new
	$(call simulate,sgm_engine_tb,$(call release14_bench_sources,$(RELEASE14_BENCH_NEW_SRC)),+test=$*,$(RELEASE14_BENCH_DIR)/rtl_new/$*.log)
	$(call release14_bench_expect,pass,$(RELEASE14_BENCH_DIR)/rtl_new/$*.log)

$(RELEASE14_BENCH_GATE_OLD_RUNS): release14-bench-gate-old-%: gate-shims $(RELEASE14_SRC)/applied
	mkdir -p $(RELEASE14_BENCH_DIR)/gate_old
	$(call gate_have,$(RELEASE14_GATE_OLD))
	$(call gate_simulate,sgm_engine_tb,$(GATE_CELL_MODELS),$(call release14_gate_sources,$(RELEASE14_GATE_OLD)),$\
	  +test=$*,$(RELEASE14_BENCH_DIR)/gate_old/$*.log) || true
	$(call release14_bench_expect,fail,$(RELEASE14_BENCH_DIR)/gate_old/$*.log)

$(RELEASE14_BENCH_GATE_NEW_RUNS): release14-bench-gate-new-%: gate-shims $(RELEASE14_SRC)/applied
	mkdir -p $(RELEASE14_BENCH_DIR)/gate_new
	$(call gate_have,$(RELEASE14_GATE_NEW))
	$(call gate_simulate,sgm_engine_tb,$(GATE_CELL_MODELS),$(call release14_gate_sources,$(RELEASE14_GATE_NEW)),$\
	  +test=$*,$(RELEASE14_BENCH_DIR)/gate_new/$*.log)
	$(call release14_bench_expect,pass,$(RELEASE14_BENCH_DIR)/gate_new/$*.log)

endif
