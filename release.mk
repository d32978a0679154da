# The release that sign-off, the views and the own checks read: 1.2 unless RELEASE=1.1 is given

RELEASE ?= 1.2
ifeq ($(RELEASE),1.2)
PRODUCT := $(TOP)_1_2
PRODUCT_CONFIG := signoff/$(PRODUCT).toml
FINAL := $(METAL)
FINAL_DONE := $(METAL)/metal.done
FINAL_ODB := $(METAL_RESULTS)/6_final.odb
PRODUCT_SYNTH := $(SYNTH_1_2)/$(TOP).v
PRODUCT_RTL := --rtl $(abspath $(COPY_1_2))/rtl
PRODUCT_SOURCES := $(COPY_1_2)/.done
PRODUCT_CHECKS := views-compare views-compare-test metal-proof-test integration-tables-current spare-table-current
LAYOUT_RUN := 10
else ifeq ($(RELEASE),1.1)
VIEWS := $(BUILD)/views-1.1
PRODUCT_SYNTH := $(SYNTH)/$(TOP).v
PRODUCT_RTL :=
PRODUCT_SOURCES :=
# The generated tables in doc/ describe release 1.2, so they are not compared with the 1.1 layout
PRODUCT_CHECKS :=
LAYOUT_RUN := 08
else
$(error RELEASE is 1.2 or 1.1, not $(RELEASE))
endif
