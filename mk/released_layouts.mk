# The released layouts of releases 1.0 to 1.4.1 against their checksums
# from runs release-1.4 and release-1.4.1. A DEF is compared whole. A GDS carries the time of its
# write in its headers, so a filled GDS is compared by its content
# checksum, with every date set to zero (scripts/gds_checksum.py); run
# deep-3's record shows that the rebuilt files, with release 1.4's write
# times put back, are the released files byte for byte.
RELEASED_DEFS := \
  $(CHANNEL)/final/$(PARTITION).def:9bcc66ea641fa71e \
  build/top/eco/$(TOP).def:2597e225a0a7519f \
  build/clear/final/$(TOP).def:dee0b1eb8e40134e \
  build/scan/final/$(TOP).def:4c76bc9981dc46c5 \
  $(GRADE)/build/channel/final/$(PARTITION).def:88eaf5c472685b38 \
  $(GRADE)/build/top/eco/$(TOP).def:fbbade5aeb63577a \
  build/decap/$(TOP).def:1402b8dd7a4213ed \
  build/decap_link/$(TOP).def:aa0c724817785c7a
RELEASED_GDS := \
  build/fill/$(PARTITION).gds:b939fe27a58dc61c \
  build/fill/$(TOP).gds:218379613645893f \
  build/fill_link/$(PARTITION).gds:b939fe27a58dc61c \
  build/fill_link/$(TOP).gds:a0e49c23a68aca4a

.PHONY: released-layouts released-layouts-test
released-layouts:
	@failed=0; \
	for entry in $(RELEASED_DEFS); do \
	  file=$${entry%%:*}; want=$${entry##*:}; \
	  if [ ! -f $$file ]; then echo "released layouts: $$file is missing"; failed=1; continue; fi; \
	  got=$$(sha256sum $$file | cut -c1-16); \
	  if [ "$$got" = "$$want" ]; then echo "released layouts: $$file $$got as released"; \
	  else echo "released layouts: $$file $$got, released $$want"; failed=1; fi; \
	done; \
	for entry in $(RELEASED_GDS); do \
	  file=$${entry%%:*}; want=$${entry##*:}; \
	  out=$$(scripts/gds_checksum.py $$file 2>&1) || { echo "released layouts: $$out"; failed=1; continue; }; \
	  got=$$(echo "$$out" | sed -n 's/^gds checksum: file [0-9a-f]* content \([0-9a-f]*\)$$/\1/p'); \
	  if [ -z "$$got" ]; then echo "released layouts: $$file has no content checksum"; failed=1; \
	  elif [ "$$got" = "$$want" ]; then echo "released layouts: $$file content $$got as released"; \
	  else echo "released layouts: $$file content $$got, released $$want"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL released layouts"; exit 1; fi; \
	echo "PASS released layouts: $(words $(RELEASED_DEFS)) DEFs and $(words $(RELEASED_GDS)) filled GDS as released"

# Bad cases: a DEF with one changed byte, and a GDS cut short, each in a
# copy under build/released_test, must fail
released-layouts-test:
	@rm -rf build/released_test && mkdir -p build/released_test; \
	faults=0; \
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN changed ;/' $(CHANNEL)/final/$(PARTITION).def > build/released_test/changed.def; \
	cmp -s build/released_test/changed.def $(CHANNEL)/final/$(PARTITION).def && { echo "the bad DEF was not changed"; faults=1; }; \
	if $(MAKE) --no-print-directory released-layouts RELEASED_DEFS=build/released_test/changed.def:9bcc66ea641fa71e \
	    RELEASED_GDS= > build/released_test/def.log 2>&1; then echo "the changed DEF passed"; faults=1; fi; \
	grep "^FAIL" build/released_test/def.log; \
	head -c 1000000 build/fill/$(PARTITION).gds > build/released_test/short.gds; \
	if $(MAKE) --no-print-directory released-layouts RELEASED_DEFS= \
	    RELEASED_GDS=build/released_test/short.gds:b939fe27a58dc61c > build/released_test/gds.log 2>&1; then \
	  echo "the short GDS passed"; faults=1; fi; \
	grep -E "^FAIL|no end of library" build/released_test/gds.log; \
	if [ $$faults -ne 0 ]; then echo "FAIL released layouts test"; exit 1; fi; \
	echo "PASS released layouts test: the changed DEF and the short GDS failed"
