# Pin and outline tables of the documents

.PHONY: pin-doc pin-doc-check pin-doc-case

PIN_DOC = python3 scripts/pin_doc.py
PIN_DOC_CASE_PAGES = --pin-order tests/cases/pin_doc_span/pin_order.rst \
  --integration tests/cases/pin_doc_span/integration.rst

# Write the marked parts of doc/pin_order.rst and doc/integration.rst from the floorplan
pin-doc: floorplan
	$(PIN_DOC) $(FLOORPLAN_DEF)

# Compare them with the floorplan, after the bad cases
pin-doc-check: floorplan pin-doc-case
	$(PIN_DOC) $(FLOORPLAN_DEF) --check

# A page copy with the span of core 1 changed, and a DEF cut off inside a pin shape
pin-doc-case:
	$(call expect_failure,pin-doc-case,$(PIN_DOC) tests/cases/pin_doc_span/floorplan.def --check $(PIN_DOC_CASE_PAGES),^  [-+]3 +Core 1 .* 1\.[04]0$$|FAIL 1 part differs from .*pin_order\.rst \(south groups\)$$,3)
	$(call expect_failure,pin-doc-cut-case,$(PIN_DOC) tests/cases/pin_doc_cut.def --check $(PIN_DOC_CASE_PAGES),FAIL tests/cases/pin_doc_cut.def line 18: cannot read,1)
