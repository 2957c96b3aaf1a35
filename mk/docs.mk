# ----------------------------------------------------------------------
# docs.mk   Documents generated from the build and the reports
# ----------------------------------------------------------------------

DOCS_CPUS    ?= 12
DOCS_REPORTS ?= $(BUILD)/reports

# The run named in each generated document's first line. Give it when the
# build folder holds the results of another commit than the checkout's.
DOCS_RUN     ?= the build of commit $(shell git rev-parse --short HEAD)

GENERATED_DOCS := doc/outline.rst doc/integration.rst doc/reset_timing.rst doc/stop_restart.rst

# docutils is not in OpenROAD's Python, so the parse runs on its own
DOCS_PYTHON  ?= $(PYTHON)

.PHONY: docs doc-outline doc-integration check-docs

docs: $(GENERATED_DOCS)
	$(DOCS_PYTHON) scripts/check_docs.py $(GENERATED_DOCS)

# Every document and run record must parse without a docutils warning
check-docs:
	$(DOCS_PYTHON) scripts/check_docs.py

# ----------------------------------------------------------------------
# Reports of the project's checks
# ----------------------------------------------------------------------

# The reports come from make reset-timing and make stop-restart-report,
# which take minutes and are never started from here. A missing report
# stops make before its generator runs.
doc/reset_timing.rst: $(DOCS_REPORTS)/reset_timing.txt scripts/reset_timing_doc.py scripts/doc_tables.py
	$(PYTHON) scripts/reset_timing_doc.py --report $< --run "$(DOCS_RUN)" --out $@

doc/stop_restart.rst: $(DOCS_REPORTS)/stop_restart.txt scripts/stop_restart_doc.py scripts/doc_tables.py
	$(PYTHON) scripts/stop_restart_doc.py --report $< --run "$(DOCS_RUN)" --out $@

# ----------------------------------------------------------------------
# Outline and pins of the final databases
# ----------------------------------------------------------------------

# The databases are read as they stand, so the document is written again
# on every call: naming them as prerequisites would let make start the
# flow to bring them up to date.
doc/outline.rst: doc-outline

doc-outline:
	taskset -c $(DOCS_CPUS) openroad -no_init -no_splash -threads 1 -python -exit \
	    scripts/outline_doc.py --build $(BUILD) --run "$(DOCS_RUN)" --out doc/outline.rst

# ----------------------------------------------------------------------
# Integration notes
# ----------------------------------------------------------------------

# Eight timing sessions, one for each level, corner and mode that the
# notes need, on the final databases and the sign-off extraction, which
# are read as they stand for the reason above. Each takes a minute or two.
DOCS_JOBS ?= 1

doc/integration.rst: doc-integration

doc-integration:
	taskset -c $(DOCS_CPUS) $(PYTHON) scripts/integration_doc.py --build $(BUILD) --run "$(DOCS_RUN)" \
	    --jobs $(DOCS_JOBS) --out doc/integration.rst
