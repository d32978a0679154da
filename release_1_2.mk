# Release 1.2: the write master's stray-response rule, as a metal-only change of the release 1.1 layout

RELEASE_1_2 := $(BUILD)/release-1.2
COPY_1_2 := $(RELEASE_1_2)/src
PATCHES_1_2 := $(sort $(wildcard eco/1_2/*.patch))

# Sources of release 1.2: a copy of the RTL, the benches and the design description with the patches applied
.PHONY: copy-1.2
copy-1.2: $(COPY_1_2)/.done
$(COPY_1_2)/.done: $(PATCHES_1_2) design.json $(RTL) $(wildcard tb/*.sv tb/unit/* tb/macros/*) scripts/copy_design.py
	rm -rf $(COPY_1_2)
	mkdir -p $(COPY_1_2)
	cp -r design.json rtl tb $(COPY_1_2)/
	for patch in $(PATCHES_1_2); do \
		echo "copy-1.2: applying $$patch"; \
		patch -d $(COPY_1_2) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/copy_design.py $(COPY_1_2)
	touch $@
