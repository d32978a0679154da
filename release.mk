# The release that sign-off, the views and the own checks read: 1.2 unless RELEASE=1.1 is given

RELEASE ?= 1.2
ifeq ($(RELEASE),1.2)
PRODUCT := $(TOP)_1_2
PRODUCT_CONFIG := signoff/$(PRODUCT).toml
FINAL := $(METAL)
FINAL_DONE := $(METAL)/metal.done
FINAL_ODB := $(METAL_RESULTS)/6_final.odb
PRODUCT_SYNTH := $(SYNTH_1_2)/$(TOP).v
PRODUCT_RTL := --rtl $(COPY_1_2)/rtl
PRODUCT_SOURCES := $(COPY_1_2)/.done
PRODUCT_CHECKS := views-compare views-compare-test metal-proof-test
else ifeq ($(RELEASE),1.1)
VIEWS := $(BUILD)/views-1.1
PRODUCT_SYNTH := $(SYNTH)/$(TOP).v
PRODUCT_RTL :=
PRODUCT_SOURCES :=
PRODUCT_CHECKS :=
else
$(error RELEASE is 1.2 or 1.1, not $(RELEASE))
endif
