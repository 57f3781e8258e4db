# Equivalence proofs of surviving mutants, included from the Makefile. Each proof stands beside a
# nearby mutant that the same miter must refute, so that a miter that compares nothing fails.

PROOF_OUT ?= build/proofs
INGRESS_RTL := rtl/port_engine/pe_ingress.sv
INGRESS_MITER := tests/mutants/pe_ingress_miter.sv

# name, patch, expected verdict, miter parameters
define ingress_proof
	PROOF_OUT=$(PROOF_OUT) scripts/mutant_miter.sh $(1) $(INGRESS_RTL) tests/mutants/$(2).patch $(INGRESS_MITER) \
	  pe_ingress_miter $(3) $(4) || status=1;
endef

.PHONY: proofs

proofs:
	@status=0; \
	$(call ingress_proof,pe_ingress_136,pe_ingress_136,proved,HEAD_HELD=0) \
	$(call ingress_proof,pe_ingress_136_case,pe_ingress_abort_keeps_flag,refuted,HEAD_HELD=0) \
	$(call ingress_proof,pe_ingress_206,pe_ingress_206,proved,HEAD_HELD=1) \
	$(call ingress_proof,pe_ingress_206_case,pe_ingress_late_hold,refuted,HEAD_HELD=1) \
	$(call ingress_proof,pe_ingress_206_free_head,pe_ingress_206,refuted,HEAD_HELD=0) \
	echo "proofs: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status
