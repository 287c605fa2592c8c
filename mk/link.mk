# Release 1.4.1: fill and sign-off of the ECO'd top

LINK_FILLED := build/fill_link
LINK_DECAP := build/decap_link

# Release 1.4's partition GDS, by its content checksum from run release-1.4
LINK_PARTITION_GDS := build/fill/$(PARTITION).gds
LINK_PARTITION_CHECKSUM := b939fe27a58dc61c

# Decap cells and fill on the ECO'd top with release 1.4's generators and
# rules. The partition is filled again around the ECO'd top's shapes, which
# must give release 1.4's partition content, since no changed wire lies
# over a partition.
LINK_FILL_SETTINGS = FILLED=$(LINK_FILLED) DECAP=$(LINK_DECAP) \
  FILLED_TOP_DESIGN=$(LINK)/final/$(TOP).gds FILLED_TOP_DEF=$(LINK)/final/$(TOP).def

.PHONY: fill-link signoff-link

fill-link: eco-link
	$(MAKE) --no-print-directory fill-channel
	$(MAKE) --no-print-directory fill-channel fill-top $(LINK_FILL_SETTINGS)
	@echo "fill link: the decap DEF against release 1.4's, every wire but the ECO's nets held"
	python3 flow/quartz_acq/clear_compare.py --start $(DECAP)/$(TOP).def --final $(LINK_DECAP)/$(TOP).def \
	  --nets $(LINK_ECO)/work/changed_nets.txt --removed $(LINK_ECO)/work/removed_nets.txt \
	  | tee $(LINK_FILLED)/decap_compare.txt
	@echo "fill link: the partition filled again against release 1.4's"
	@for gds in $(LINK_PARTITION_GDS) $(LINK_FILLED)/$(PARTITION).gds; do \
	  scripts/gds_checksum.py $$gds | tail -1 | sed "s|^gds checksum: |$$gds |"; \
	done | tee $(LINK_FILLED)/partition_checksum.txt
	@awk -v want=$(LINK_PARTITION_CHECKSUM) '$$2 == "file" && $$4 == "content" { seen++; if ($$5 != want) bad++ } \
	  END { if (seen != 2 || bad > 0) { print "FAIL fill link: the partition GDS is not release 1.4'\''s (content " want ")"; exit 1 } \
	    print "PASS fill link: both partition GDS have release 1.4'\''s content " want }' $(LINK_FILLED)/partition_checksum.txt

# The whole sign-off of release 1.4.1, on the ECO'd top with fill. Its
# check of the levels takes release 1.4's partition run, which make
# signoff-fill-channel gives.
signoff-link: $(LINK_BENCH_APPLIED)
	$(MAKE) --no-print-directory fill-link
	@test -f build/signoff/$(PARTITION)_fill/report.json || echo "signoff link: no sign-off of release 1.4's \
	  partition in build/signoff/$(PARTITION)_fill, which the check of the levels needs (make signoff-fill-channel)"
	flow/quartz_acq/wait_whole_signoff.sh
	signoff run signoff/$(TOP)_link.toml --out build/signoff/$(TOP)_link $(SIGNOFF_FLAGS)
