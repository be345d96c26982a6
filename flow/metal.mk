# Release 1.3: the spare-cell layout of the 1.1 GHz grade and its metal-only ECO
#
# The fix of the walk's clear is a third patch over release 1.1's, and its directed test a
# fourth. Only this copy applies them, so the four revisions that keep the weakness are as they
# were.

METAL_SOURCE = build/metal/src
METAL_PATCHES = $(FIX_PATCHES) eco/fill_guard_rtl.patch $(wildcard eco/fill_guard_bench.patch)
METAL_RTL_FILES = $(addprefix $(METAL_SOURCE)/,$(RTL_FILES))
METAL_STAMPS = build/metal/stamps
$(shell mkdir -p $(METAL_STAMPS))

.PHONY: metal-source

metal-source: $(METAL_STAMPS)/source.done

$(METAL_RTL_FILES): $(METAL_STAMPS)/source.done

$(METAL_STAMPS)/source: $(FIX_COPIED) $(METAL_PATCHES) FORCE
	$(call content_stamp,$(METAL_PATCHES))

$(METAL_STAMPS)/source.done: $(METAL_STAMPS)/source
	$(call patched_source,$(METAL_SOURCE),$(METAL_PATCHES))
	touch $@
