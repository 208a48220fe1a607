# ----------------------------------------------------------------------------
# signoff.mk: whole sign-off run on the rebuilt block
# ----------------------------------------------------------------------------
# make signoff rebuilds every stage whose inputs changed, down to the GDS, and
# then runs the sign-off command on it. It takes hours and runs outside CI.

SIGNOFF_CORES ?= 8

.PHONY: signoff

signoff: final
	signoff run signoff/rapla_asm.toml -j $(SIGNOFF_CORES)
