# ----------------------------------------------------------------------------
# eco.mk: patched RTL of the ECO revision
# ----------------------------------------------------------------------------

ECO_RTL_PATCH   ?= eco/rapla_cancel.patch
ECO_RTL_BUILD   ?= build/eco
ECO_RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
ECO_RTL_MAKE    := $(lastword $(MAKEFILE_LIST))

.PHONY: eco-rtl

# The copy is made again when the hash of the RTL, the patch or this file
# changes, never for a date. It is patched in a staging folder and takes the
# place of the old copy only once the patch has applied. An offset or fuzz
# counts as a failure, since the frozen RTL must be the one the patch was
# made against.
eco-rtl:
	@mkdir -p $(ECO_RTL_BUILD)
	@hash=$$(sha256sum $(ECO_RTL_SOURCES) $(ECO_RTL_PATCH) $(ECO_RTL_MAKE) | sha256sum | cut -c1-32); \
	if [ -d $(ECO_RTL_BUILD)/rtl ] && [ "$$hash" = "$$(cat $(ECO_RTL_BUILD)/rtl.hash 2>/dev/null)" ]; then \
	  echo "eco-rtl: RTL and patch unchanged, kept $(ECO_RTL_BUILD)/rtl"; \
	  exit 0; \
	fi; \
	rm -rf $(ECO_RTL_BUILD)/rtl.hash $(ECO_RTL_BUILD)/staging; \
	mkdir -p $(ECO_RTL_BUILD)/staging/rtl && \
	cp $(ECO_RTL_SOURCES) $(ECO_RTL_BUILD)/staging/rtl/ || exit 1; \
	status=0; \
	patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -p1 \
	  -d $(ECO_RTL_BUILD)/staging < $(ECO_RTL_PATCH) > $(ECO_RTL_BUILD)/patch.log 2>&1 || status=$$?; \
	cat $(ECO_RTL_BUILD)/patch.log; \
	if [ $$status -ne 0 ] || grep -qiE 'offset|fuzz|failed|reversed|ignoring' $(ECO_RTL_BUILD)/patch.log; then \
	  echo "eco-rtl: FAIL, $(ECO_RTL_PATCH) does not apply cleanly to rtl/ (status $$status)"; \
	  exit 1; \
	fi; \
	rm -rf $(ECO_RTL_BUILD)/rtl && \
	mv $(ECO_RTL_BUILD)/staging/rtl $(ECO_RTL_BUILD)/rtl && \
	rm -rf $(ECO_RTL_BUILD)/staging && \
	echo "$$hash" > $(ECO_RTL_BUILD)/rtl.hash && \
	echo "eco-rtl: $(ECO_RTL_PATCH) applied to $(words $(ECO_RTL_SOURCES)) files in $(ECO_RTL_BUILD)/rtl"
