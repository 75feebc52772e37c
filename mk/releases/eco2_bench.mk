# The engine bench's rlast runs of ECO 2: they must fail on release 1.2 and pass on release 1.3

ifndef ECO2_BENCH_MK
ECO2_BENCH_MK := 1

include mk/gate.mk

ECO2_BENCH_DIR   := build/eco2/bench
ECO2_BENCH_TESTS := rlast_flag rlast_short rlast_long
ECO2_BENCH_TB    := $(ECO2_SRC)/tb/sgm_engine_tb.sv

# Patched trees of both releases' RTL, and release 1.2's final netlists
ECO2_BENCH_OLD_SRC ?= $(ECO1_SRC)
ECO2_BENCH_NEW_SRC ?= $(ECO2_SRC)
ECO2_GATE_OLD      ?= $(release_final_$(TOP)_spares)/$(TOP).v $(release_final_$(PART)_spares)/$(PART).v
ECO2_GATE_SOURCES   = $(call gate_sources,top,$(ECO2_GATE_OLD) $(ECO2_BENCH_TB))

# The globs are left to the shell, since the patched trees may not exist when make reads this file.
eco2_bench_sources = $(1)/models/sgm_pll_env.sv $(1)/models/sgm_pll.v $(1)/models/fakeram*.v \
                     $(1)/rtl/common/*.sv $(1)/rtl/part/*.sv $(1)/rtl/spine/*.sv $(1)/rtl/sgm_engine.sv \
                     $(ECO2_BENCH_TB)

# A run passes when its last line is BENCH PASS and no BENCH FAIL came before it. A run fails as
# expected only when the bench started and printed BENCH FAIL itself, so a build error never counts
# as the failure sought.
#   $(call eco2_bench_expect,pass|fail,log)
define eco2_bench_expect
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

ECO2_BENCH_OLD_RUNS  := $(addprefix eco2-bench-old-,$(ECO2_BENCH_TESTS))
ECO2_BENCH_NEW_RUNS  := $(addprefix eco2-bench-new-,$(ECO2_BENCH_TESTS))
ECO2_BENCH_GATE_RUNS := $(addprefix eco2-bench-gate-old-,$(ECO2_BENCH_TESTS))

.PHONY: eco2-bench-old eco2-bench-new eco2-bench-gate-old $(ECO2_BENCH_OLD_RUNS) $(ECO2_BENCH_NEW_RUNS) \
        $(ECO2_BENCH_GATE_RUNS)

# One simulation at a time, since each takes the thread budget
.NOTPARALLEL: eco2-bench-old eco2-bench-new eco2-bench-gate-old

eco2-bench-old: $(ECO2_BENCH_OLD_RUNS)
eco2-bench-new: $(ECO2_BENCH_NEW_RUNS)
eco2-bench-gate-old: $(ECO2_BENCH_GATE_RUNS)

# A failing run may also end the simulator with an error, so its exit status is left to the log's check.
$(ECO2_BENCH_OLD_RUNS): eco2-bench-old-%: $(ECO1_SRC)/applied $(ECO2_SRC)/applied
	mkdir -p $(ECO2_BENCH_DIR)/rtl_old
	$(call simulate,sgm_engine_tb,$(call eco2_bench_sources,$(ECO2_BENCH_OLD_SRC)),+test=$*,$(ECO2_BENCH_DIR)/rtl_old/$*.log) || true
	$(call eco2_bench_expect,fail,$(ECO2_BENCH_DIR)/rtl_old/$*.log)

$(ECO2_BENCH_NEW_RUNS): eco2-bench-new-%: $(ECO2_SRC)/applied
	mkdir -p $(ECO2_BENCH_DIR)/rtl_new
	$(call simulate,sgm_engine_tb,$(call eco2_bench_sources,$(ECO2_BENCH_NEW_SRC)),+test=$*,$(ECO2_BENCH_DIR)/rtl_new/$*.log)
	$(call eco2_bench_expect,pass,$(ECO2_BENCH_DIR)/rtl_new/$*.log)

$(ECO2_BENCH_GATE_RUNS): eco2-bench-gate-old-%: gate-shims $(ECO2_SRC)/applied
	mkdir -p $(ECO2_BENCH_DIR)/gate_old
	$(call gate_have,$(ECO2_GATE_OLD))
	$(call gate_simulate,sgm_engine_tb,$(GATE_CELL_MODELS),$(ECO2_GATE_SOURCES),+test=$*,$(ECO2_BENCH_DIR)/gate_old/$*.log) || true
	$(call eco2_bench_expect,fail,$(ECO2_BENCH_DIR)/gate_old/$*.log)

endif
