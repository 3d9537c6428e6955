# revision B and its first step, each a patched copy of rtl/
ECO1_PATCH = eco/eco1_read_priority.patch
ECO2_PATCH = eco/eco2_unexpected_flag.patch
BASE_RTL = rtl/files.f $(wildcard rtl/*.sv)

.PHONY: rtl-eco1 rtl-b

rtl-eco1: $(BUILD)/rtl_eco1/files.f
rtl-b: $(BUILD)/rtl_b/files.f

$(BUILD)/rtl_eco1.stamp: flow-inputs
	$(call update_stamp,$(BASE_RTL) $(ECO1_PATCH))

$(BUILD)/rtl_b.stamp: flow-inputs
	$(call update_stamp,$(BASE_RTL) $(ECO1_PATCH) $(ECO2_PATCH))

# The copy is patched in a folder of its own and moved into place only when every patch applies.
# No fuzz is allowed, so a patch whose context has moved fails instead of landing elsewhere.
define patch_rtl
	rm -rf $(1) $(1).new
	mkdir -p $(1).new
	cp -r rtl $(1).new/rtl
	for patch in $(2); do patch --batch --forward --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(1).new < $$patch || exit 1; done
	sed 's|^rtl/|$(1)/|' $(1).new/rtl/files.f > $(1).new/rtl/files.f.new
	mv $(1).new/rtl/files.f.new $(1).new/rtl/files.f
	mv $(1).new/rtl $(1)
	rmdir $(1).new
endef

$(BUILD)/rtl_eco1/files.f: $(BUILD)/rtl_eco1.stamp
	$(call patch_rtl,$(BUILD)/rtl_eco1,$(ECO1_PATCH))

$(BUILD)/rtl_b/files.f: $(BUILD)/rtl_b.stamp
	$(call patch_rtl,$(BUILD)/rtl_b,$(ECO1_PATCH) $(ECO2_PATCH))
