# Simulation and equivalence checks

# Keep the including Makefile's default goal
verify_default_goal := $(.DEFAULT_GOAL)

VERIFY := build/verify
VERIFY_THREADS ?= 4
MACRO_MODELS := $(sort $(wildcard rtl/macros/*.sv))

.PHONY: reset-xcheck reset-xcheck-bad reset-xcheck-final equiv-synth equiv-synth-bad equiv-place equiv-final scan-shift scan-shift-bad

# Four-state simulation, every register and memory starting unknown
simulate = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) --timescale 1ns/1ps

# Reset check on the RTL
RESET_XCHECK_SOURCES := $(RTL) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv tb/reset_xcheck_tb.sv
reset_xcheck = python3 scripts/reset_xcheck.py --sources $(RESET_XCHECK_SOURCES)
reset_xcheck_sim = $(simulate) --top reset_xcheck_tb -G ENGINES=$(ENGINES)

reset-xcheck:
	$(reset_xcheck) --out $(VERIFY)/reset_xcheck -- $(reset_xcheck_sim)

# The same on RTL whose result merger has lost a reset, which must fail
reset-xcheck-bad:
	$(reset_xcheck) --out $(VERIFY)/reset_xcheck_bad --patch tests/cases/reset_xcheck_bad.patch \
	    --expect "fec_valid is unknown" -- $(reset_xcheck_sim)

# Scan shift on the placed netlist, with the kit's cell models and no timing
SCAN_SHIFT := $(VERIFY)/scan_shift
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
export_netlist = laypnr -threads $(VERIFY_THREADS) -exit
scan_shift_sim = $(simulate) -nospecify --top scan_shift_tb $(SCAN_SHIFT)/cells.v $(MACRO_MODELS)

# Take the chain table together with the netlist, so that both come from the same layout
$(SCAN_SHIFT)/3_place.v: $(BUILD)/3_place.odb scripts/scan_shift.tcl
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.tsv $(SCAN_SHIFT)/scan_chains.tsv
	DEF=$(BUILD)/3_place.def NETLIST=$@ $(export_netlist) scripts/scan_shift.tcl > $(SCAN_SHIFT)/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_SHIFT)/netlist.log; exit 1; }
	@sed -i "1i // Written by scripts/scan_shift.tcl from $(BUILD)/3_place.def" $@

$(SCAN_SHIFT)/cells.v: scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/scan_shift.py models --kit $(CELL_MODELS) --out $@

$(SCAN_SHIFT)/chains.hex: $(SCAN_SHIFT)/3_place.v scripts/scan_shift.py
	python3 scripts/scan_shift.py table --chains $(SCAN_SHIFT)/scan_chains.tsv --out $@

scan-shift: $(SCAN_SHIFT)/3_place.v $(SCAN_SHIFT)/cells.v $(SCAN_SHIFT)/chains.hex
	python3 scripts/scan_shift.py run --log $(SCAN_SHIFT)/sim.log -- $(scan_shift_sim) $(SCAN_SHIFT)/3_place.v \
	    tb/scan_shift_tb.sv +chains=$(SCAN_SHIFT)/chains.hex

# The same on a copy of the netlist with two scan inputs of chain 7 swapped, which must fail on that chain
scan-shift-bad: $(SCAN_SHIFT)/3_place.v $(SCAN_SHIFT)/cells.v $(SCAN_SHIFT)/chains.hex
	python3 tests/cases/scan_shift_bad.py $(SCAN_SHIFT)/3_place.v $(SCAN_SHIFT)/scan_chains.tsv $(SCAN_SHIFT)/bad.v
	python3 scripts/scan_shift.py run --log $(SCAN_SHIFT)/sim_bad.log --expect "chain  7 " -- $(scan_shift_sim) \
	    $(SCAN_SHIFT)/bad.v tb/scan_shift_tb.sv +chains=$(SCAN_SHIFT)/chains.hex

# The reset check on a routed netlist, with the kit's cell models and no timing
RESET_NETLIST ?= $(BUILD)/final/$(DESIGN).v
reset_xcheck_netlist = python3 scripts/reset_xcheck.py --sources $(SCAN_SHIFT)/cells.v $(MACRO_MODELS) \
    $(RESET_NETLIST) tb/reset_xcheck_tb.sv

# The routed netlist is written together with the final GDS
reset-xcheck-final: $(BUILD)/final/$(DESIGN).gds $(SCAN_SHIFT)/cells.v
	$(reset_xcheck_netlist) --out $(VERIFY)/reset_xcheck_final -- $(reset_xcheck_sim) -nospecify -D GATE_NETLIST

# Word-level reference of the RTL, and the equivalence check
reference = gatesyn ref --threads $(VERIFY_THREADS) --top $(DESIGN) -G ENGINES=$(ENGINES)
equivalence = eqcheck --config
EQUIV_BUDGET_S ?= 1800
CLOCK_PORTS := core_clk fclk0 fclk1 fclk2 fclk3 ring_clk

# Every flavour that placement may use, slow corner, macros last
EQUIV_LIBERTY := $(foreach flavour,LVT SLVT,\
    $(foreach group,INVBUF_$(flavour)_SS_nldm_220122 SIMPLE_$(flavour)_SS_nldm_211120 AO_$(flavour)_SS_nldm_211120 \
        OA_$(flavour)_SS_nldm_211120,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib) \
    $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

# Prove a netlist equal to the RTL, in a folder of its own
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with its
# inputs in in/. Only exit 0 passes; exit 2 is no answer, which fails as well. A netlist with scan has scan_en
# held at 0, and scan_out, which the RTL ties low, taken off both sides.
# Arguments: folder, netlist, stages of its synthesis, exit wanted, "scan" for a netlist with scan
define check_equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(if $(5),python3 tools/eqcheck/remove_ports.py $(2) $(1)/in/netlist.v scan_out,cp $(2) $(1)/in/netlist.v)
	cp -r $(3) $(1)/in/stages
	$(reference) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(if $(5),--remove-port scan_out) \
	    --findings $(1)/in/reference.findings -o $(1)/in/reference.v $(RTL) > $(1)/reference.log 2>&1 \
	    || { cat $(1)/reference.log; exit 1; }
	@{ echo "# Written by tools/verify.mk from tools/eqcheck/job.yaml.in"; \
	    sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(call quoted,$(EQUIV_LIBERTY))|" \
	    -e "s|@CLOCKS@|$(call quoted,$(CLOCK_PORTS))|" -e "s|@THREADS@|$(VERIFY_THREADS)|" \
	    -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" tools/eqcheck/job.yaml.in; } > $(1)/job.yaml
	$(if $(5),@echo "constants: {scan_en: 0}" >> $(1)/job.yaml)
	@echo "equivalence: $(2) against the RTL, $(EQUIV_BUDGET_S) s budget, log in $(1)/eqcheck.out"
	@cd $$(realpath $(1)) || exit 1; start=$$(date +%s); $(equivalence) job.yaml > eqcheck.out 2>&1; code=$$?; \
	    seconds=$$(( $$(date +%s) - start )); grep -E "Found difference|Verdict" eqcheck.out | cut -c1-400; \
	    echo "equivalence: exit $$code after $$seconds s" | tee result.txt; test $$code -eq $(4)
endef

equiv-synth: $(NETLIST)
	$(call check_equivalence,$(VERIFY)/equiv_synth,$(NETLIST),$(dir $(NETLIST))stages,0)

# The same on a copy of the netlist with one inverter made a buffer, which must be told apart
equiv-synth-bad: $(NETLIST)
	@mkdir -p $(VERIFY)
	python3 tests/cases/equiv_synth_bad.py $(NETLIST) $(VERIFY)/equiv_synth_bad.v
	$(call check_equivalence,$(VERIFY)/equiv_synth_bad,$(VERIFY)/equiv_synth_bad.v,$(dir $(NETLIST))stages,1)

# The placed netlist, with its scan chains and repair buffers
equiv-place: $(SCAN_SHIFT)/3_place.v
	$(call check_equivalence,$(VERIFY)/equiv_place,$<,$(dir $(NETLIST))stages,0,scan)

# The routed netlist, the last of the flow
equiv-final: $(BUILD)/final/$(DESIGN).gds
	$(call check_equivalence,$(VERIFY)/equiv_final,$(BUILD)/final/$(DESIGN).v,$(dir $(NETLIST))stages,0,scan)

# The testbench on a copy of the RTL whose engines read a bank before it is complete, which must trip the
# bank assertion. Verilator builds it from the design configuration's file list, unoptimised, which builds several
# times faster and still runs the short run in seconds.
BENCH_BAD := $(VERIFY)/bench_bank_collision
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench_build = verilator --binary --timing -Wno-fatal -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    --top-module foulard_hdm_tb -Mdir $(BENCH_BAD)/obj

.PHONY: bench-bank-collision-bad
bench-bank-collision-bad:
	python3 scripts/bench_bad.py --out $(BENCH_BAD) --patch tests/cases/bank_read_early.patch \
	    --sources $(BENCH_RTL) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv tb/foulard_hdm_tb.sv \
	    --binary $(BENCH_BAD)/obj/Vfoulard_hdm_tb --run "+test=workload +period_ns=0.7407" \
	    --expect "read and write requested in one cycle" -- $(bench_build)

# Surviving mutants of the sign-off check, kept as patches in tests/cases (scripts/mutant_patches.py)
.PHONY: mutant-tests mutant-proofs mutant-proofs-bad
MUTANT_RUN := +verilator+seed+1 +verilator+rand+reset+1 +period_ns=0.7407

# The bench on a mutated copy of the RTL, which the named run must fail with the named error
# Arguments: name of the patch, run, text of the error
define bench_mutant
	python3 scripts/bench_bad.py --out $(VERIFY)/$(1) --patch tests/cases/$(1).patch \
	    --sources $(BENCH_RTL) $(MACRO_MODELS) tb/cells/ICGx1_ASAP7_75t_L.sv tb/foulard_hdm_tb.sv \
	    --binary $(VERIFY)/$(1)/obj/Vfoulard_hdm_tb --run "+test=$(2) $(MUTANT_RUN)" --expect "$(3)" \
	    -- $(bench_build:$(BENCH_BAD)/obj=$(VERIFY)/$(1)/obj)
endef

mutant-tests:
	$(call bench_mutant,mutant_seed7_99,core_reset_short,STATUS reads 0004 after core reset with no training)
	$(call bench_mutant,mutant_seed7_24,core_reset_long,no read of STATUS after it started again shows lane 0 in RELEASE)

# Mutated RTL against the RTL at the ports, both with the macro models, from a power-up reset of 64 core cycles
# with scan held off. The checker reads the reference as word cells and the candidate as gates only, so the
# mutated reference is mapped to gates and its unknowns set to 0. Only exit 0 proves; 1 is a difference and 2,
# a spent budget, is no answer, which fails as well.
MUTANT_PROOFS := $(VERIFY)/mutant_proofs
MUTANT_BUDGET_S ?= 600
MUTANT_RESET_CYCLES := 64
PROOF_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
proof_reference = gatesyn ref --threads $(VERIFY_THREADS) --top $(DESIGN) -G ENGINES=$(ENGINES) --lib $(PROOF_LIBERTY)
gate_map = TMPDIR=/tmp yosys -q -p "read_liberty -lib $(PROOF_LIBERTY); read_verilog -sv -icells $(2); \
    hierarchy -top $(DESIGN); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(1)"

# Arguments: name of the patch, exit wanted
define prove_mutant
	rm -rf $(MUTANT_PROOFS)/$(1)
	mkdir -p $(MUTANT_PROOFS)/$(1)/in $(MUTANT_PROOFS)/$(1)/copy
	cp -r rtl $(MUTANT_PROOFS)/$(1)/copy/
	patch -s -p1 -d $(MUTANT_PROOFS)/$(1)/copy -i $(CURDIR)/tests/cases/$(1).patch
	@echo "mutant proof: $(1), references of the RTL and of the mutated copy"
	$(proof_reference) --findings $(MUTANT_PROOFS)/$(1)/in/golden.findings -o $(MUTANT_PROOFS)/$(1)/in/golden.v \
	    $(RTL) $(MACRO_MODELS) > $(MUTANT_PROOFS)/$(1)/golden.log 2>&1 || { cat $(MUTANT_PROOFS)/$(1)/golden.log; exit 1; }
	$(proof_reference) --findings $(MUTANT_PROOFS)/$(1)/copy/mutated.findings -o $(MUTANT_PROOFS)/$(1)/copy/mutated.v \
	    $(addprefix $(MUTANT_PROOFS)/$(1)/copy/,$(RTL) $(MACRO_MODELS)) > $(MUTANT_PROOFS)/$(1)/mutated.log 2>&1 \
	    || { cat $(MUTANT_PROOFS)/$(1)/mutated.log; exit 1; }
	@echo "mutant proof: $(1), mutated reference mapped to gates"
	$(call gate_map,$(MUTANT_PROOFS)/$(1)/in/candidate.v,$(MUTANT_PROOFS)/$(1)/copy/mutated.v) \
	    > $(MUTANT_PROOFS)/$(1)/gates.log 2>&1 || { tail -20 $(MUTANT_PROOFS)/$(1)/gates.log; exit 1; }
	@{ echo "# Written by tools/verify.mk from tools/eqcheck/mutant_job.yaml.in"; \
	    sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|'$(PROOF_LIBERTY)'|" \
	    -e "s|@CLOCKS@|$(call quoted,$(CLOCK_PORTS))|" -e "s|@THREADS@|$(VERIFY_THREADS)|" \
	    -e "s|@RESET_CYCLES@|$(MUTANT_RESET_CYCLES)|" -e "s|@BUDGET@|$(MUTANT_BUDGET_S)|" \
	    tools/eqcheck/mutant_job.yaml.in; } > $(MUTANT_PROOFS)/$(1)/job.yaml
	@echo "mutant proof: $(1), $(MUTANT_BUDGET_S) s budget, log in $(MUTANT_PROOFS)/$(1)/eqcheck.out"
	@cd $$(realpath $(MUTANT_PROOFS)/$(1)) || exit 1; start=$$(date +%s); $(equivalence) job.yaml > eqcheck.out 2>&1; \
	    code=$$?; seconds=$$(( $$(date +%s) - start )); grep -E "Found difference|Verdict" eqcheck.out | cut -c1-400; \
	    echo "mutant proof: $(1), exit $$code after $$seconds s, exit $(2) wanted" | tee result.txt; test $$code -eq $(2)
endef

mutant-proofs:
	$(call prove_mutant,mutant_default_5,0)

# The same on a mutant that the bench catches, which must end not equivalent
mutant-proofs-bad:
	$(call prove_mutant,mutant_default_97,1)

.DEFAULT_GOAL := $(verify_default_goal)
