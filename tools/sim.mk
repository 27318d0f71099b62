BUILD ?= build
SIM_DIR ?= $(BUILD)/sim
THREADS ?= 4
PERIOD_NS ?= 8.695
# SOURCE_ROOT names a copy of rtl/ and tb/ to simulate instead, such as an ECO's patched one.
SOURCE_ROOT ?=
SOURCE := $(if $(SOURCE_ROOT),$(SOURCE_ROOT)/)

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_CELLS := $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v
KIT_SRAMS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach size,256x48 512x64 256x64,$(SRAM_MODELS)/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

# RTL AND BENCH FILES
# The design description lists the RTL in compile order; without it the packages go first.
design_field = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print("\n".join(eval(sys.argv[1])))' '$(1)' 2>/dev/null)
DESIGN_RTL := $(call design_field,d["files"])
SIM_RTL ?= $(addprefix $(SOURCE),$(if $(DESIGN_RTL),$(DESIGN_RTL),rtl/wfs_pkg.sv \
  $(filter-out rtl/wfs_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv))) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))))
BENCH_FILES := $(addprefix $(SOURCE),tb/wfs_model_pkg.sv tb/maltonic_wfs_tb.sv)
BENCH_INCLUDES := $(wildcard $(SOURCE)tb/*.svh)
BENCH_RUNS_FILE := $(SIM_DIR)/runs.txt
DEFAULT_RUNS := workload:1 gaps:2 peaks:3 errors:4 config:5 tap:6 resets:7

FAULT_FILES := tests/cases/stuck_bit_sram_512x64.sv tests/cases/wfs_bist_fault_tb.sv
FAULT_SRAMS := $(filter-out %512x64_c2_bm_bist.v,$(KIT_SRAMS))

VERILATOR_FLAGS := --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --timescale 1ns/1ps -DFUNCTIONAL +incdir+$(SOURCE)tb
POPPY_FLAGS := -DFUNCTIONAL +incdir+$(SOURCE)tb --timescale 1ns/1ps --threads $(THREADS) --cache $(SIM_DIR)/poppy_cache

.PHONY: bench bench-verilator bench-one bench-runs bench-runs-verilator bist-fault FORCE

$(BENCH_RUNS_FILE): FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $@.new 2>/dev/null \
	  || printf '+test=%s +seed=%s\n' $(subst :, ,$(DEFAULT_RUNS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# judge_runs LOG_DIR: a run passes when its last bench line is BENCH PASS and the simulator ended
# with status 0, which it does not after an $error or a failed assertion
define judge_runs
	@failed=0; for log in $(1)/*.log; do \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  status=$$(grep -E '^simulator exit status' $$log | tail -1); \
	  [ -z "$$status" ] || verdict="$${verdict:-no verdict}, $$status"; \
	  printf '%-40s %s\n' "$$(basename $$log .log)" "$${verdict:-no verdict}"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
endef

# SIMULATOR (Poppy, four states)
bench: $(BENCH_RUNS_FILE)
	@rm -rf $(SIM_DIR)/poppy && mkdir -p $(SIM_DIR)/poppy
	@while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
	  poppy sim $(POPPY_FLAGS) --top maltonic_wfs_tb $(SIM_RTL) $(BENCH_FILES) $(KIT_SRAMS) $(KIT_CELLS) \
	    $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/poppy/$$name.log 2>&1 || echo "simulator exit status $$?" >> $(SIM_DIR)/poppy/$$name.log; \
	done < $(BENCH_RUNS_FILE)
	$(call judge_runs,$(SIM_DIR)/poppy)

# One run, as in: make -f tools/sim.mk bench-one TEST=gaps SEED=2
bench-one:
	@mkdir -p $(SIM_DIR)
	poppy sim $(POPPY_FLAGS) --top maltonic_wfs_tb $(SIM_RTL) $(BENCH_FILES) $(KIT_SRAMS) $(KIT_CELLS) \
	  +test=$(TEST) +seed=$(SEED) +period_ns=$(PERIOD_NS)

# VERILATOR (two states, as sign-off runs the bench)
$(SIM_DIR)/verilator/maltonic_wfs_tb: $(SIM_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module maltonic_wfs_tb -Mdir $(@D) -o $(@F) \
	  $(SIM_RTL) $(BENCH_FILES) $(KIT_SRAMS) $(KIT_CELLS) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench-verilator: $(SIM_DIR)/verilator/maltonic_wfs_tb $(BENCH_RUNS_FILE)
	@rm -rf $(SIM_DIR)/verilator/runs && mkdir -p $(SIM_DIR)/verilator/runs
	@start=$$(date +%s.%N); while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
	  $< $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/verilator/runs/$$name.log 2>&1 || echo "simulator exit status $$?" >> $(SIM_DIR)/verilator/runs/$$name.log; \
	done < $(BENCH_RUNS_FILE); \
	echo "all runs took $$(echo "$$(date +%s.%N) - $$start" | bc) s"
	$(call judge_runs,$(SIM_DIR)/verilator/runs)

# MEMORY BIST WITH A STUCK BIT
# Every 512x64 template bank gets a bit that holds 1, and BIST_STATUS must name each of them.
bist-fault:
	@mkdir -p $(SIM_DIR)/fault
	poppy sim $(POPPY_FLAGS) --top wfs_bist_fault_tb $(SIM_RTL) $(FAULT_FILES) $(FAULT_SRAMS) $(KIT_CELLS) \
	  +stuck_all +period_ns=$(PERIOD_NS) > $(SIM_DIR)/fault/bist_fault.log 2>&1 || echo "simulator exit status $$?" >> $(SIM_DIR)/fault/bist_fault.log
	$(call judge_runs,$(SIM_DIR)/fault)

# LISTED RUNS
# Each entry of RUNS is one run's plusargs with commas for spaces. STUCK_RUNS take the stuck-bit
# model in place of the template banks, and the time of every run is printed.
RUNS ?=
STUCK_RUNS ?=
STUCK_MODEL := tests/cases/stuck_bit_sram_512x64.sv

bench-runs:
	@rm -rf $(SIM_DIR)/runs && mkdir -p $(SIM_DIR)/runs
	@for entry in $(RUNS) $(addprefix stuck:,$(STUCK_RUNS)); do \
	  args=$$(echo $${entry#stuck:} | tr , ' '); \
	  name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
	  memories="$(KIT_SRAMS)"; \
	  case $$entry in stuck:*) memories="$(FAULT_SRAMS) $(STUCK_MODEL)";; esac; \
	  start=$$(date +%s.%N); \
	  poppy sim $(POPPY_FLAGS) --top maltonic_wfs_tb $(SIM_RTL) $(BENCH_FILES) $$memories $(KIT_CELLS) \
	    $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/runs/$$name.log 2>&1 || echo "simulator exit status $$?" >> $(SIM_DIR)/runs/$$name.log; \
	  printf "%s took %.1f s\n" $$name $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done
	$(call judge_runs,$(SIM_DIR)/runs)

# The same listed runs in Verilator, with a build of their own for the stuck-bit model.
STUCK_BINARY := $(SIM_DIR)/verilator_stuck/maltonic_wfs_tb

$(STUCK_BINARY): $(SIM_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(STUCK_MODEL)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module maltonic_wfs_tb -Mdir $(@D) -o $(@F) \
	  $(SIM_RTL) $(BENCH_FILES) $(FAULT_SRAMS) $(STUCK_MODEL) $(KIT_CELLS) > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

bench-runs-verilator: $(SIM_DIR)/verilator/maltonic_wfs_tb $(if $(STUCK_RUNS),$(STUCK_BINARY))
	@rm -rf $(SIM_DIR)/verilator_runs && mkdir -p $(SIM_DIR)/verilator_runs
	@for entry in $(RUNS) $(addprefix stuck:,$(STUCK_RUNS)); do \
	  args=$$(echo $${entry#stuck:} | tr , ' '); \
	  name=$$(echo $$args | tr -d '+' | tr ' =' ',-'); \
	  binary=$(SIM_DIR)/verilator/maltonic_wfs_tb; \
	  case $$entry in stuck:*) binary=$(STUCK_BINARY);; esac; \
	  start=$$(date +%s.%N); \
	  $$binary $$args +period_ns=$(PERIOD_NS) > $(SIM_DIR)/verilator_runs/$$name.log 2>&1 || echo "simulator exit status $$?" >> $(SIM_DIR)/verilator_runs/$$name.log; \
	  printf "%s took %.1f s in Verilator\n" $$name $$(echo "$$(date +%s.%N) - $$start" | bc); \
	done
	$(call judge_runs,$(SIM_DIR)/verilator_runs)
