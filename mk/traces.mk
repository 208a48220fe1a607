# ----------------------------------------------------------------------------
# traces.mk: port traces of the base and ECO revisions
# ----------------------------------------------------------------------------

TRACE_BUILD ?= build/traces/make
TRACE_JOBS  ?= 2

.PHONY: traces

# Both revisions run the working tree's testbench. A run that fails its bench,
# an input changed during a recording or a run off the model stops the target.
traces: eco-rtl
	python3 tests/trace/record_traces.py $(TRACE_BUILD)/base --plusargs +revision=base --jobs $(TRACE_JOBS)
	python3 tests/trace/record_traces.py $(TRACE_BUILD)/eco --rtl build/eco/rtl --plusargs +revision=eco \
	  --jobs $(TRACE_JOBS)
	python3 tests/trace/eco_traces.py $(TRACE_BUILD)/base $(TRACE_BUILD)/eco
