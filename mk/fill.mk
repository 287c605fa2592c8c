# Fill of release 1.4: both levels of the grade

FILLED := build/fill
FILLED_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
FILLED_GENERATOR := $(FILLED_KIT)/tech/scripts/filler.py
FILLED_KIT_FILES := $(FILLED_GENERATOR) \
  $(addprefix $(FILLED_KIT)/tech/macros/sg13g2_filler_,ActGatP.lym Metal.lym TopMetal.lym)
FILLED_SCRIPTS := scripts/fill_prepare.py scripts/fill_own.lydrc scripts/fill_merge.py
# The kit's generators set no thread count and run on one thread
FILLED_THREADS := 4
# Fills of several levels may run side by side, but the kit's filler needs
# up to 27 GB on a top, so it holds this lock and runs on one level at a time
FILL_KIT_LOCK := $(abspath build)/fill_kit.lock
FILLED_LAYERS := Activ GatPoly Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

# The grade's routed layouts, which release 1.4 keeps
FILLED_CHANNEL_DESIGN := $(GRADE)/build/channel/final/$(PARTITION).gds
FILLED_TOP_DESIGN := $(GRADE)/build/top/eco/$(TOP).gds
FILLED_TOP_DEF := $(GRADE)/build/top/eco/$(TOP).def

# Layers on which own fill replaces the kit's, or is added to it. The kit's
# Metal1 to Metal5 squares lie on one raster over the die, which misses the
# 2.5 um bands between the rails of the fill-cell rows, so those layers stay
# under 35%. The own squares start afresh in each band. On the partition the
# kit's TopMetal2 raster fits the gaps between the top's stripes so seldom
# that it covers 4%. Activ fill may go only between the cells, where the
# kit's squares and poly bars reach 34.7% on the partition, so own squares
# are added in the room that they leave.
FILLED_CHANNEL_REPLACE := Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal2
FILLED_CHANNEL_ADD := Activ
FILLED_TOP_REPLACE := Metal1 Metal2 Metal3 Metal4 Metal5
FILLED_TOP_ADD := Activ

FILLED_COMMA := ,
FILLED_EMPTY :=
FILLED_SPACE := $(FILLED_EMPTY) $(FILLED_EMPTY)
FILLED_LIST = $(subst $(FILLED_SPACE),$(FILLED_COMMA),$(strip $(1)))

.PHONY: fill-channel fill-top

fill-channel: $(FILLED)/$(PARTITION).gds $(FILLED)/$(PARTITION)_density.txt

fill-top: $(FILLED)/$(TOP).gds $(FILLED)/$(TOP)_density.txt

# One level's fill: $(1) level, $(2) design GDS, $(3) keep-out settings,
# $(4) layers replaced by own fill, $(5) layers that own fill adds to
define FILLED_RUN
	rm -rf $(FILLED)/$(1)/work $@
	mkdir -p $(FILLED)/$(1)/work
	@echo "fill: $(1), keep-outs and a seal-ring stand-in in a run-time copy"
	python3 scripts/fill_prepare.py $(2) $(1) $(FILLED)/$(1)/work/prepared.gds $(3) \
	  > $(FILLED)/$(1)/prepare.log 2>&1 || { tail -20 $(FILLED)/$(1)/prepare.log; exit 1; }
	@echo "fill: $(1), the kit's generators"
	cd $(FILLED)/$(1)/work && PDK=ihp-sg13g2 KLAYOUT_PATH=$(FILLED_KIT) \
	  flock $(FILL_KIT_LOCK) klayout -n sg13g2 -zz -r $(FILLED_GENERATOR) -rd output_file=kit.gds prepared.gds \
	  > ../kit.log 2>&1 || { tail -20 $(FILLED)/$(1)/kit.log; exit 1; }
	@test -s $(FILLED)/$(1)/work/kit.gds && ! grep -q "ERROR" $(FILLED)/$(1)/kit.log \
	  || { tail -20 $(FILLED)/$(1)/kit.log; echo "fill: the kit's generators wrote no layout"; exit 1; }
	@echo "fill: $(1), own fill replacing $(4), added to $(5)"
	klayout -b -r scripts/fill_own.lydrc -rd input=$(FILLED)/$(1)/work/kit.gds -rd top=$(1) \
	  -rd output=$(FILLED)/$(1)/work/own.gds -rd replace=$(call FILLED_LIST,$(4)) -rd add=$(call FILLED_LIST,$(5)) \
	  -rd threads=$(FILLED_THREADS) > $(FILLED)/$(1)/own.log 2>&1 || { tail -20 $(FILLED)/$(1)/own.log; exit 1; }
	python3 scripts/fill_merge.py --all-layers $(2) $(1) $(@:.gds=.part.gds) \
	  $(FILLED)/$(1)/work/kit.gds:$(call FILLED_LIST,$(filter-out $(4),$(FILLED_LAYERS))) \
	  $(FILLED)/$(1)/work/own.gds:$(call FILLED_LIST,$(4) $(5)) | tee $(FILLED)/$(1)/merge.log
	mv $(@:.gds=.part.gds) $@
endef

# Partition, kept off the top's wires over its four places
$(FILLED)/$(PARTITION)/inputs.sha: FORCE
	@STAMP_TEXT="$$(klayout -v) replace=$(FILLED_CHANNEL_REPLACE) add=$(FILLED_CHANNEL_ADD)" \
	  scripts/stamp.sh $@ $(FILLED_CHANNEL_DESIGN) $(FILLED_TOP_DESIGN) $(FILLED_SCRIPTS) $(FILLED_KIT_FILES)

$(FILLED)/$(PARTITION).gds: $(FILLED)/$(PARTITION)/inputs.sha
	$(call FILLED_RUN,$(PARTITION),$(FILLED_CHANNEL_DESIGN),--parent-gds $(FILLED_TOP_DESIGN) --parent-top $(TOP),$(FILLED_CHANNEL_REPLACE),$(FILLED_CHANNEL_ADD))

# Top, with the filled partition's fill merged into its partition cell first
$(FILLED)/$(TOP)/inputs.sha: FORCE
	@STAMP_TEXT="$$(klayout -v) replace=$(FILLED_TOP_REPLACE) add=$(FILLED_TOP_ADD)" \
	  scripts/stamp.sh $@ $(FILLED_TOP_DESIGN) $(FILLED)/$(PARTITION).gds $(FILLED_SCRIPTS) $(FILLED_KIT_FILES) \
	  $(DECAP_SCRIPTS)

# Decap cells in the top's open rows. Outside the partitions the top's rows
# hold mostly fill cells, over which no fill may go, and the top's Activ
# stayed 0.5 points under the 35% minimum over the block (rule AFil.g).
# Each sg13g2_fill_8 between two other fill or decap cells becomes two
# sg13g2_decap_4, which carry a third more Activ, in the DEF and in the
# GDS. The routed wires, the logic cells and every net stay as they are.
DECAP := build/decap
DECAP_SCRIPTS := flow/quartz_acq_fill/decap_rows.py flow/quartz_acq_fill/decap_gds.py
DECAP_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(GRADE)/build/channel/handoff_views/$(PARTITION).lef
DECAP_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: decap-top
decap-top: $(DECAP)/$(TOP).gds

$(DECAP)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(FILLED_TOP_DEF) $(FILLED_TOP_DESIGN) $(DECAP_SCRIPTS) $(DECAP_LEFS) \
	  $(DECAP_KIT_CELLS)

$(DECAP)/$(TOP).def: $(DECAP)/inputs.sha
	python3 flow/quartz_acq_fill/decap_rows.py --def $(FILLED_TOP_DEF) --out $@.part \
	  --list $(DECAP)/replaced.txt $(addprefix --lef ,$(DECAP_LEFS)) | tee $(DECAP)/decap.log
	mv $@.part $@

$(DECAP)/$(TOP).gds: $(DECAP)/$(TOP).def
	python3 flow/quartz_acq_fill/decap_gds.py $(FILLED_TOP_DESIGN) $(TOP) $(DECAP)/replaced.txt $(DECAP_KIT_CELLS) \
	  $(@:.gds=.part.gds) | tee -a $(DECAP)/decap.log
	mv $(@:.gds=.part.gds) $@

$(FILLED)/$(TOP)/base.gds: $(FILLED)/$(TOP)/inputs.sha $(FILLED)/$(PARTITION).gds $(DECAP)/$(TOP).gds
	python3 scripts/fill_merge.py --all-layers $(DECAP)/$(TOP).gds $(PARTITION) $(@:.gds=.part.gds) $(FILLED)/$(PARTITION).gds \
	  | tee $(FILLED)/$(TOP)/base.log
	mv $(@:.gds=.part.gds) $@

$(FILLED)/$(TOP).gds: $(FILLED)/$(TOP)/base.gds
	$(call FILLED_RUN,$(TOP),$<,,$(FILLED_TOP_REPLACE),$(FILLED_TOP_ADD))

# Density of every layer, a report and not a check
$(FILLED)/%_density.txt: $(FILLED)/%.gds scripts/fill_density.py
	python3 scripts/fill_density.py $< $* > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@
