# ============================================================================
# tools.mk    Tool commands and recipes for synthesis, simulation, layout
# ============================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
THREADS := 4

# A missing tool fails the run before any step starts
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do \
	    command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Threshold flavours offered to synthesis. SLVT stays out because the
# specification caps it at 32% of all cells and RVT with LVT meets timing.
SYNTH_VT   := RVT,LVT
KIT_LIB    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBS := $(addprefix $(KIT_LIB)/,fakeram7_64x256.lib fakeram7_64x28.lib fakeregfile_128x64.lib)
PLL_LIB    := views/pll/fabric_pll_ss.lib
CELL_LIBS   = $(foreach vt,$(subst $(comma), ,$(SYNTH_VT)),\
                $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
comma := ,

# ---------------------------------------------------------------------------
# Synthesis by level
# ---------------------------------------------------------------------------
# The top is built with its partitions as boxes, since they are hardened
# apart, and with the PLL's own Liberty.
SYNTH_PARAM_counter_bank := VOQ_COUNT=1024
SYNTH_BOX_ifi_top        := counter_bank,link_slice
SYNTH_LIB_ifi_top        := $(PLL_LIB)
SYNTH_RESET_ifi_top      := rst_n,ref_rst_n
SYNTH_SDC                 = constraints/$(1)_func.sdc
SYNTH_SETTINGS            = vt=$(SYNTH_VT) threads=$(THREADS) param=$(SYNTH_PARAM_$(1)) \
                            blackbox=$(SYNTH_BOX_$(1)) lib=$(SYNTH_LIB_$(1)) \
                            reset=$(or $(SYNTH_RESET_$(1)),rst_n)

$(BUILD)/%/synth.stamp: $(BUILD)/%/rtl.f FORCE
	$(call content_stamp,$$(cat $<) $(call SYNTH_SDC,$*) tools/synth.tcl $(SYNTH_LIB_$*),$(call SYNTH_SETTINGS,$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(BUILD)/$*/synth $(BUILD)/$*/logs
	$(SYNTH) --run-record $(BUILD)/$*/synth/run.json tools/synth.tcl \
	    top=$* files=$(BUILD)/$*/rtl.f sdc=$(call SYNTH_SDC,$*) out=$(BUILD)/$*/synth \
	    netlist=$@ $(call SYNTH_SETTINGS,$*) > $(BUILD)/$*/logs/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/synth.log; exit 1; }
	@grep -h "FLOW-040\|ERROR" $(BUILD)/$*/logs/synth.log || true

# ---------------------------------------------------------------------------
# Equivalence against the RTL
# ---------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links,
# so each job runs in the real build folder with copies one folder below.
# Scan outputs leave both sides, and scan_enable is held at 0.
EQUIV_NETLIST_link_slice := $(BUILD)/link_slice/4_place.v
EQUIV_CLOCKS             := 'clk'
EQUIV_CLOCKS_ifi_top     := 'refclk', 'scan_clk'
EQUIV_LIBS                = $(subst $(space),$(comma)$(space),$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_LIB_$(1)),'$(abspath $(lib))'))
empty :=
space := $(empty) $(empty)

$(BUILD)/%/equiv/ref.v: $(BUILD)/%/synth.v
	@mkdir -p $(@D)
	$(SYNTH) ref --top $* $(addprefix --lib ,$(MACRO_LIBS) $(SYNTH_LIB_$*)) \
	    $(addprefix --blackbox ,$(subst $(comma), ,$(SYNTH_BOX_$*))) \
	    $(addprefix -G ,$(SYNTH_PARAM_$*)) --threads $(THREADS) \
	    --remove-port scan_out --findings $(@D)/ref.findings -o $@ $$(cat $(BUILD)/$*/rtl.f) \
	    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(BUILD)/%/equiv/pass: $(BUILD)/%/equiv/ref.v tools/eqcheck_job.yml tools/drop_output.py
	@rm -rf $(@D)/work $@ && mkdir -p $(@D)/work/in
	cp $(@D)/ref.v $(@D)/ref.v.boxes $(@D)/work/in/
	cp -r $(BUILD)/$*/synth/stages $(@D)/work/in/stages
	python3 tools/drop_output.py $(or $(EQUIV_NETLIST_$*),$(BUILD)/$*/synth.v) $* scan_out > $(@D)/work/in/netlist.v
	sed -e "s|@TOP@|$*|g" -e "s|@LIBS@|$(call EQUIV_LIBS,$*)|" \
	    -e "s|@CLOCKS@|$(or $(EQUIV_CLOCKS_$*),$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck_job.yml > $(@D)/work/job.yml
	cd $(@D)/work && $(EQUIV) --config job.yml > ../equiv.log 2>&1 || { tail -5 ../equiv.log; exit 1; }
	@grep -h "Verdict" $(@D)/equiv.log
	@touch $@

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------
# Four-state runs of a level's bench: make sim LEVEL=name RUN=+test=workload
SIM_SEED := 1

# The clock switch of the top instantiates kit cells, so their models come
# with every level; a time unit is set for the files that give none.
SIM_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
            $(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

sim: $(BUILD)/$(LEVEL)/bench.f
	$(SIM) sim --timescale 1ns/1ps -f $< $(SIM_CELLS) --top $(BENCH_TOP) --seed $(SIM_SEED) $(RUN)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# The layout scripts take the level, the build folder and the thread count
# from the environment. Options of the router's own for a stage come in
# through variables of the environment too, so the scripts keep to
# OpenROAD's commands.
PNR_ENV = LEVEL=$(1) BUILD_ROOT=$(BUILD) THREADS=$(THREADS) \
          PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SDC_FILE=constraints/$(1)_func.sdc \
          CTS_OPTIONS='$(CTS_OPTIONS)' HOLD_OPTIONS='$(HOLD_OPTIONS)' LAYOUT_HOOKS=tools/layout_hooks.tcl \
          ECO_RESULT=$(ECO_RESULT_$(1))

# The tree builder trades skew for slack unless it is bounded; the bound
# leaves room under the 40 ps that a partition may spend
CTS_OPTIONS := -max_skew 25

# Hold repair pads the ends that miss the margin and no others. Left alone
# it also pads ends that meet the margin, for crosstalk that no limit reads:
# on release layouts T19 it added 861 buffers at the top in a round that
# found one end under the margin.
HOLD_OPTIONS := -hold_missed_only

define pnr_stage
$(BUILD)/%/$(1).stamp: $(BUILD)/%/$(2) flow/$(3).tcl flow/libraries.tcl flow/settings/%.tcl $(4) \
                       tools/layout_hooks.tcl FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) constraints/$$*_func.sdc,$(PNR) $(THREADS) $(CTS_OPTIONS) $(HOLD_OPTIONS))

$(BUILD)/%/$(1).odb: $(BUILD)/%/$(1).stamp
	@mkdir -p $(BUILD)/$$*/logs
	$$(call PNR_ENV,$$*) ECO_STAGE=$(filter 7_eco_shift 7_eco_bypass,$(1)) \
	    $(PNR) -exit -no_init -threads $(THREADS) -log $(BUILD)/$$*/logs/$(1).log \
	    flow/$(3).tcl > /dev/null 2>&1 || { tail -20 $(BUILD)/$$*/logs/$(1).log; exit 1; }
endef

$(eval $(call pnr_stage,1_floorplan,synth.v,floorplan))
$(eval $(call pnr_stage,2_pdn,1_floorplan.odb,pdn,flow/pins.tcl))
$(eval $(call pnr_stage,3_scan,2_pdn.odb,scan,flow/reset_analysis.tcl))
$(eval $(call pnr_stage,4_place,3_scan.odb,place,flow/spares.tcl))
$(eval $(call pnr_stage,5_cts,4_place.odb,cts,flow/reports.tcl flow/spares.tcl))
$(eval $(call pnr_stage,5_shift,5_cts.odb,shift_hold,flow/reports.tcl constraints/%_shift.sdc))
$(eval $(call pnr_stage,6_groute,5_cts.odb,groute,flow/reports.tcl))
$(eval $(call pnr_stage,7_droute,6_groute.odb,droute))
$(eval $(call pnr_stage,7_eco,7_droute.odb,eco,flow/reports.tcl))
$(eval $(call pnr_stage,7_eco_shift,7_droute.odb,eco,flow/reports.tcl constraints/%_shift.sdc))
$(eval $(call pnr_stage,7_eco_bypass,7_eco.odb,eco,flow/reports.tcl constraints/%_bypass.sdc))
$(eval $(call pnr_stage,8_antenna,7_eco.odb,antenna))
$(eval $(call pnr_stage,9_fill,8_antenna.odb,fill))
$(eval $(call pnr_stage,final,9_fill.odb,final,flow/reports.tcl))

# The top's outline, partition row and grid have scripts of their own
$(BUILD)/ifi_top/1_floorplan.stamp: flow/top_outline.tcl flow/top_macros.tcl
$(BUILD)/ifi_top/2_pdn.stamp: flow/top_grid.tcl

# The top's global route starts from the refclk scan branch. Its routed
# database is repaired in shift mode first, which binds the TM inputs' hold,
# then in func and bypass mode, before the antenna check.
$(BUILD)/ifi_top/6_groute.stamp: $(BUILD)/ifi_top/5_shift.odb
$(BUILD)/ifi_top/7_eco.stamp: $(BUILD)/ifi_top/7_eco_shift.odb
$(BUILD)/ifi_top/8_antenna.stamp: $(BUILD)/ifi_top/7_eco_bypass.odb
# Each round's mode goes with its own recipe: a target-specific variable
# reached the func round too when make built it for the shift round, which
# then wrote the shift round's database from a stale input
ECO_RESULT_ifi_top := 7_eco_bypass

# Abstract, Liberty and SPEF of a level, one corner a session, because with
# several corners loaded the fast view took the slow corner's delays. The
# stamp holds the views' checksums, so that the top's stages see a change.
$(BUILD)/%/views.stamp: $(BUILD)/%/final.odb flow/abstract.tcl flow/libraries.tcl flow/settings/%.tcl
	@mkdir -p $(BUILD)/$*/logs
	for corner in ss tt ff; do \
	    $(call PNR_ENV,$*) CORNER=$$corner STAGE=final $(PNR) -exit -no_init -threads $(THREADS) \
	        -log $(BUILD)/$*/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null 2>&1 \
	        || { tail -20 $(BUILD)/$*/logs/abstract_$$corner.log; exit 1; }; \
	done
	cd $(BUILD)/$* && sha256sum $*.lef $*_ss.lib $*_tt.lib $*_ff.lib > views.stamp

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------
# The simulator commands end in -f because each script appends its own file
# list. The flat timing scripts run in the layout tool, which annotates the
# partitions' boundary nets read by read_spef -path.
XCHECK_SIM       = $(SIM) sim --top ifi_xcheck_tb --seed $(SIM_SEED) --threads $(THREADS) -f
XCHECK_SIM_GATES = $(SIM) sim --top ifi_xcheck_tb --seed $(SIM_SEED) --threads $(THREADS) -nospecify -f
SCAN_SIM         = $(SIM) sim --top scan_shift_tb --seed $(SIM_SEED) --threads $(THREADS) -nospecify -f
FLAT_STA         = $(PNR) -exit -no_init -threads $(THREADS)

