# ============================================================================
# eco.mk    Tool recipes of the release 1.2 ECO
# ============================================================================
# The ECO's layout runs in build/eco/layout with the top's stage names, so
# that the flow's own repair, antenna, fill and final scripts take it on.

ECO_LAYOUT    := $(BUILD)/eco/layout
ECO_RESULTS   := $(ECO_LAYOUT)/ifi_top
ECO_START_ODB := $(BUILD)/ifi_top/final.odb
ECO_ENV        = $(call PNR_ENV,ifi_top) BUILD_ROOT=$(ECO_LAYOUT) ECO_START=$(ECO_START_ODB) \
                 ECO_CONES=$(ECO_RESULTS)/cones.tcl ECO_START_DUMP=$(ECO_RESULTS)/start.txt \
                 LAYOUT_HOOKS=eco/hooks.tcl ECO_TOOL_HOOKS=tools/layout_hooks.tcl

# The partitions' views, as the top's stages read them
$(ECO_LAYOUT)/views.links: $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views.stamp)
	@mkdir -p $(ECO_LAYOUT)
	for level in $(PARTITIONS); do ln -sfn $(abspath $(BUILD))/$$level $(ECO_LAYOUT)/$$level; done
	cat $^ > $@

# Connectivity of the start database
$(ECO_RESULTS)/start.txt: $(ECO_START_ODB) eco/dump_db.tcl
	@mkdir -p $(ECO_RESULTS)/logs
	ECO_START=$< ECO_DUMP=$@.next $(PNR) -exit -no_init -threads $(THREADS) \
	    -log $(ECO_RESULTS)/logs/start_dump.log eco/dump_db.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO_RESULTS)/logs/start_dump.log; exit 1; }
	@mv $@.next $@

# stage, input, script, further inputs, environment
define eco_stage
$(ECO_RESULTS)/$(1).stamp: $(ECO_RESULTS)/$(2) $(3) flow/libraries.tcl flow/settings/ifi_top.tcl $(4) \
                           tools/layout_hooks.tcl eco/hooks.tcl $(ECO_LAYOUT)/views.links FORCE
	$$(call content_stamp,$$(filter-out FORCE,$$^) constraints/ifi_top_func.sdc,$(PNR) $(THREADS) $(HOLD_OPTIONS))

$(ECO_RESULTS)/$(1).odb: $(ECO_RESULTS)/$(1).stamp
	@mkdir -p $(ECO_RESULTS)/logs
	$$(ECO_ENV) $(5) $(PNR) -exit -no_init -threads $(THREADS) -log $(ECO_RESULTS)/logs/$(1).log \
	    $(3) > /dev/null 2>&1 || { tail -20 $(ECO_RESULTS)/logs/$(1).log; exit 1; }
endef

$(eval $(call eco_stage,7_droute,cones.tcl,eco/eco_patch.tcl,$(ECO_START_ODB) $(ECO_RESULTS)/start.txt flow/reports.tcl))
$(eval $(call eco_stage,7_eco_shift,7_droute.odb,flow/eco.tcl,flow/reports.tcl constraints/ifi_top_shift.sdc,ECO_STAGE=7_eco_shift))
$(eval $(call eco_stage,7_eco,7_eco_shift.odb,flow/eco.tcl,flow/reports.tcl,ECO_STAGE=))
$(eval $(call eco_stage,7_eco_bypass,7_eco.odb,flow/eco.tcl,flow/reports.tcl constraints/ifi_top_bypass.sdc,ECO_STAGE=7_eco_bypass))
$(eval $(call eco_stage,8_antenna,7_eco_bypass.odb,flow/antenna.tcl,,ECO_RESULT=7_eco_bypass))
$(eval $(call eco_stage,9_fill,8_antenna.odb,flow/fill.tcl))
$(eval $(call eco_stage,final,9_fill.odb,flow/final.tcl,flow/reports.tcl))

# Abstract, Liberty and SPEF of the ECO's top, one corner a session
$(ECO_RESULTS)/views.stamp: $(ECO_RESULTS)/final.odb flow/abstract.tcl flow/libraries.tcl flow/settings/ifi_top.tcl
	for corner in ss tt ff; do \
	    $(ECO_ENV) CORNER=$$corner STAGE=final $(PNR) -exit -no_init -threads $(THREADS) \
	        -log $(ECO_RESULTS)/logs/abstract_$$corner.log flow/abstract.tcl > /dev/null 2>&1 \
	        || { tail -20 $(ECO_RESULTS)/logs/abstract_$$corner.log; exit 1; }; \
	done
	cd $(ECO_RESULTS) && sha256sum ifi_top.lef ifi_top_ss.lib ifi_top_tt.lib ifi_top_ff.lib > views.stamp

# ---------------------------------------------------------------------------
# Equivalence of the ECO's routed top against the patched RTL
# ---------------------------------------------------------------------------
# The partitions and the PLL are boxes. The RTL instantiates kit cells in
# the clock switch, so the reference reads the cell libraries too. Fill and
# taps leave the netlist, scan outputs leave both sides and scan_enable is
# held at 0. The top has several clocks, so the control rule is off, and
# the clock switch's flops clear themselves through the PLL gate, as in
# the RTL, so such loops are allowed (their pulses are not judged).
ECO_EQUIV := $(ECO_BUILD)/ifi_top/equiv_eco

$(ECO_EQUIV)/pass: $(ECO_RESULTS)/final.v $(ECO_BUILD)/ifi_top/synth.v tools/eqcheck_job.yml tools/drop_output.py
	@rm -rf $(@D) && mkdir -p $(@D)/work/in
	cd $(ECO_SRC) && $(SYNTH) ref --top ifi_top $(addprefix --lib ,$(abspath $(CELL_LIBS) $(MACRO_LIBS) $(PLL_LIB))) \
	    --blackbox counter_bank --blackbox link_slice --threads $(THREADS) --remove-port scan_out \
	    --findings $(@D)/ref.findings -o $(@D)/work/in/ref.v $$(cat $(ECO_BUILD)/ifi_top/rtl.f) \
	    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	cp -r $(ECO_BUILD)/ifi_top/synth/stages $(@D)/work/in/stages
	python3 tools/drop_output.py $< ifi_top scan_out | grep -v '^ *\(FILLER\|TAPCELL\)[A-Za-z0-9_]* [A-Za-z0-9_]* ();$$' \
	    > $(@D)/work/in/netlist.v
	sed -e "s|@TOP@|ifi_top|g" -e "s|@LIBS@|$(call EQUIV_LIBS,ifi_top)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS_ifi_top)|" \
	    -e "s|@THREADS@|$(THREADS)|" tools/eqcheck_job.yml > $(@D)/work/job.yml
	printf 'control_rule: off\ncontrols: plain\nclears: timed\n' >> $(@D)/work/job.yml
	cd $(@D)/work && $(EQUIV) --config job.yml > ../equiv.log 2>&1 || { tail -5 ../equiv.log; exit 1; }
	@grep -h "Verdict" $(@D)/equiv.log
	@touch $@

# Connectivity of the ECO's final database, for the proof of eco/cones.py
$(ECO_RESULTS)/final.txt: $(ECO_RESULTS)/final.odb eco/dump_db.tcl
	ECO_START=$< ECO_DUMP=$@.next $(PNR) -exit -no_init -threads $(THREADS) \
	    -log $(ECO_RESULTS)/logs/final_dump.log eco/dump_db.tcl > /dev/null 2>&1 \
	    || { tail -5 $(ECO_RESULTS)/logs/final_dump.log; exit 1; }
	@mv $@.next $@

# Worst paths through the ECO's cells, for its record
$(ECO_RESULTS)/paths.txt: $(ECO_RESULTS)/final.odb eco/paths.tcl
	$(call PNR_ENV,ifi_top) BUILD_ROOT=$(ECO_LAYOUT) DB=$< SPEF=$(ECO_RESULTS)/final.spef \
	    $(PNR) -exit -no_init -threads $(THREADS) -log $@.log eco/paths.tcl > /dev/null 2>&1 \
	    || { tail -5 $@.log; exit 1; }
	grep "^paths:" $@.log > $@
