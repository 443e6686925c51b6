# Content stamps for flow stages
# A stage's outputs depend on its stamp file. The stamp's recipe runs on every make, after its
# inputs are made, but the file is rewritten only when the hash of an input or the settings text
# changes.
STAMP_TOOL := flow/common/stamp.sh

.PHONY: stamp-always

# $(call stamp,STAMP,INPUT FILES,SETTINGS TEXT)
define stamp
$(1): $(2) stamp-always
	@$(STAMP_TOOL) $$@ -s '$(3)' $(2)
endef
