# ============================================================================
# eco.mk    Tool recipes of an ECO's layout and proof
# ============================================================================
# Included by eco/eco.mk. The ECO's layout runs in ECO_LAYOUT with the
# level's stage names, so that the flow's own repair, antenna, fill and
# final scripts take it on.

ECO_ENV = $(call PNR_ENV,$(ECO_LEVEL)) BUILD_ROOT=$(ECO_LAYOUT) ECO_START=$(ECO_START) \
          ECO_CONES=$(ECO_RESULTS)/cones.tcl ECO_START_DUMP=$(ECO_RESULTS)/start.txt \
          LAYOUT_HOOKS=eco/hooks.tcl ECO_TOOL_HOOKS=tools/layout_hooks.tcl

# Connectivity of the start database
$(ECO_RESULTS)/start.txt: $(ECO_START) eco/dump_db.tcl
	@mkdir -p $(ECO_RESULTS)/logs
	ECO_START=$< ECO_DUMP=$@.next $(PNR) -exit -no_init -threads $(THREADS) \
	    -log $(ECO_RESULTS)/logs/start_dump.log eco/dump_db.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO_RESULTS)/logs/start_dump.log; exit 1; }
	@mv $@.next $@

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
# stage, input, script, further inputs, environment
define eco_stage
$(ECO_RESULTS)/$(1).stamp: $(ECO_RESULTS)/$(2) $(3) flow/libraries.tcl flow/settings/$(ECO_LEVEL).tcl $(4) \
                           tools/layout_hooks.tcl eco/hooks.tcl $(ECO_LAYOUT)/views.links FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) constraints/$(ECO_LEVEL)_func.sdc,$(PNR) $(THREADS) $(HOLD_OPTIONS))

$(ECO_RESULTS)/$(1).odb: $(ECO_RESULTS)/$(1).stamp
	@mkdir -p $(ECO_RESULTS)/logs
	$$(ECO_ENV) $(5) $(PNR) -exit -no_init -threads $(THREADS) -log $(ECO_RESULTS)/logs/$(1).log \
	    $(3) > /dev/null 2>&1 || { tail -20 $(ECO_RESULTS)/logs/$(1).log; exit 1; }
endef

# Each repair round reads the one before it, with its mode's SDC
ECO_ROUND_PAIRS = $(filter-out $(ECO_ROUNDS),$(join $(addsuffix :,$(ECO_ROUNDS)),7_droute $(ECO_ROUNDS)))
ECO_ROUND_SDC   = $(patsubst 7_eco_%,constraints/$(ECO_LEVEL)_%.sdc,$(filter 7_eco_%,$(1)))

# round, input
ECO_ROUND = $(call eco_stage,$(1),$(2).odb,flow/eco.tcl,flow/reports.tcl $(call ECO_ROUND_SDC,$(1)),\
                ECO_STAGE=$(filter 7_eco_shift 7_eco_bypass,$(1)))

$(eval $(call eco_stage,7_droute,cones.tcl,eco/eco_patch.tcl,$(ECO_START) $(ECO_RESULTS)/start.txt flow/reports.tcl))
$(foreach pair,$(ECO_ROUND_PAIRS),\
    $(eval $(call ECO_ROUND,$(firstword $(subst :, ,$(pair))),$(lastword $(subst :, ,$(pair))))))
$(eval $(call eco_stage,8_antenna,$(lastword $(ECO_ROUNDS)).odb,flow/antenna.tcl,,ECO_RESULT=$(lastword $(ECO_ROUNDS))))
$(eval $(call eco_stage,9_fill,8_antenna.odb,flow/fill.tcl))
$(eval $(call eco_stage,final,9_fill.odb,flow/final.tcl,flow/reports.tcl))

# Abstract, Liberty and SPEF of the ECO's level, one corner a session
$(ECO_RESULTS)/views.stamp: $(ECO_RESULTS)/final.odb flow/abstract.tcl flow/libraries.tcl \
                            flow/settings/$(ECO_LEVEL).tcl
	for corner in ss tt ff; do \
	    $(ECO_ENV) CORNER=$$corner STAGE=final $(PNR) -exit -no_init -threads $(THREADS) \
	        -log $(ECO_RESULTS)/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null 2>&1 \
	        || { tail -20 $(ECO_RESULTS)/logs/abstract_$$corner.log; exit 1; }; \
	done
	cd $(ECO_RESULTS) && sha256sum $(ECO_LEVEL).lef $(ECO_LEVEL)_ss.lib $(ECO_LEVEL)_tt.lib $(ECO_LEVEL)_ff.lib \
	    > views.stamp

# ---------------------------------------------------------------------------
# Equivalence of the ECO's routed level against the RTL
# ---------------------------------------------------------------------------
# The reference is the RTL of the new netlist's file list, read in the
# folder that the list is relative to (ECO_RTL_ROOT, the patched copy or
# the checkout), and the stages of its synthesis lie beside it. Some RTL
# instantiates kit cells (the top's clock switch), so the reference reads
# the cell libraries too. Fill and taps leave the netlist, scan outputs
# leave both sides and scan_enable is held at 0.
ECO_SYNTH_DIR = $(patsubst %/,%,$(dir $(ECO_NETLIST)))
ECO_EQUIV     = $(ECO_RESULTS)/equiv

# The top has several clocks, so the control rule is off, and the clock
# switch's flops clear themselves through the PLL gate, as in the RTL, so
# such loops are allowed (their pulses are not judged)
ECO_EQUIV_KEYS_ifi_top := control_rule: off\ncontrols: plain\nclears: timed\n

$(ECO_EQUIV)/pass: $(ECO_RESULTS)/final.odb $(ECO_NETLIST) tools/eqcheck_job.yml tools/drop_output.py
	@rm -rf $(@D) && mkdir -p $(@D)/work/in
	cd $(or $(ECO_RTL_ROOT),.) && $(SYNTH) ref --top $(ECO_LEVEL) \
	    $(addprefix --lib ,$(abspath $(CELL_LIBS) $(MACRO_LIBS) $(SYNTH_LIB_$(ECO_LEVEL)))) \
	    $(addprefix --blackbox ,$(subst $(comma), ,$(SYNTH_BOX_$(ECO_LEVEL)))) \
	    $(addprefix -G ,$(SYNTH_PARAM_$(ECO_LEVEL))) --threads $(THREADS) --remove-port scan_out \
	    --findings $(abspath $(@D))/ref.findings -o $(abspath $(@D))/work/in/ref.v \
	    $$(cat $(abspath $(ECO_SYNTH_DIR))/rtl.f) > $(abspath $(@D))/ref.log 2>&1 \
	    || { tail -20 $(abspath $(@D))/ref.log; exit 1; }
	cp -r $(ECO_SYNTH_DIR)/synth/stages $(@D)/work/in/stages
	python3 tools/drop_output.py $(ECO_RESULTS)/final.v $(ECO_LEVEL) scan_out \
	    | grep -v '^ *\(FILLER\|TAPCELL\)[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$' > $(@D)/work/in/netlist.v
	sed -e "s|@TOP@|$(ECO_LEVEL)|g" -e "s|@LIBS@|$(call EQUIV_LIBS,$(ECO_LEVEL))|" \
	    -e "s|@CLOCKS@|$(or $(EQUIV_CLOCKS_$(ECO_LEVEL)),$(EQUIV_CLOCKS))|" -e "s|@THREADS@|$(THREADS)|" \
	    tools/eqcheck_job.yml > $(@D)/work/job.yml
	printf '$(ECO_EQUIV_KEYS_$(ECO_LEVEL))' >> $(@D)/work/job.yml
	cd $(@D)/work && $(EQUIV) --config job.yml > ../equiv.log 2>&1 || { tail -5 ../equiv.log; exit 1; }
	@grep -h "Verdict" $(@D)/equiv.log
	@touch $@

# ---------------------------------------------------------------------------
# Dumps and reports of the final database
# ---------------------------------------------------------------------------
# Connectivity, for the proof of eco/cones.py
$(ECO_RESULTS)/final.txt: $(ECO_RESULTS)/final.odb eco/dump_db.tcl
	ECO_START=$< ECO_DUMP=$@.next $(PNR) -exit -no_init -threads $(THREADS) \
	    -log $(ECO_RESULTS)/logs/final_dump.log eco/dump_db.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO_RESULTS)/logs/final_dump.log; exit 1; }
	@mv $@.next $@

# Worst paths through the ECO's cells, for its record
$(ECO_RESULTS)/paths.txt: $(ECO_RESULTS)/final.odb $(ECO_RESULTS)/cones.tcl eco/paths.tcl
	$(call PNR_ENV,$(ECO_LEVEL)) BUILD_ROOT=$(ECO_LAYOUT) DB=$< SPEF=$(ECO_RESULTS)/final.spef \
	    ECO_CONES=$(ECO_RESULTS)/cones.tcl ECO_PREFIX=$(ECO_PREFIX) \
	    $(PNR) -exit -no_init -threads $(THREADS) -log $@.log eco/paths.tcl > /dev/null 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	grep "^paths:" $@.log > $@
