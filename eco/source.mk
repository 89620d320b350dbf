# ECO 2: the patched copy of the design, model, bench and test cases
ECO = eco2
ECO_BUILD = build/$(ECO)
ECO_SRC = $(ECO_BUILD)/src
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests/cases
ECO_COPIED_FILES = $(shell find $(ECO_COPIED) -type f | LC_ALL=C sort)
ECO_MODEL_LOG = $(ECO_BUILD)/logs/model.log

.PHONY: eco-source

eco-source: $(ECO_STAMPS)/source.done

$(ECO_STAMPS)/source.sum: FORCE
	@mkdir -p $(ECO_STAMPS)
	$(call content_sum,$(ECO_PATCHES) $(ECO_COPIED_FILES) eco/source.mk)

# The copy is made afresh and every patch must apply without fuzz. Its test cases are
# written by its own model, whose self-checks must then pass on them.
$(ECO_STAMPS)/source.done: $(ECO_STAMPS)/source.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC) $(dir $(ECO_MODEL_LOG))
	cp -r --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -p1 -s -F 0 -d $(ECO_SRC) < $$patch || exit 1; done
	{ $(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk cases && \
	  $(MAKE) --no-print-directory -C $(ECO_SRC) -f model/model.mk model-test; } > $(ECO_MODEL_LOG) 2>&1 || { tail -20 $(ECO_MODEL_LOG); exit 1; }
	tail -1 $(ECO_MODEL_LOG)
	touch $@
