# Equivalence checker commands of the verification targets

EQUIVALENCE_JOB_TEMPLATE = tools/equivalence.yaml
EQUIVALENCE_BUDGET_S = 1800

# Prove the netlist of a job folder equal to the reference of synthesis: job name
prove_equivalent = $(PYTHON) tools/equivalence.py --checker '$(EQUIVALENCE)' --template $(EQUIVALENCE_JOB_TEMPLATE) \
	--work $(EQUIVALENCE_DIR) --job $(1) --inputs $(EQUIVALENCE_INPUTS) --top $(DESIGN) $(addprefix --lib ,$(SLOW_LIBS)) \
	--budget $(EQUIVALENCE_BUDGET_S) --threads $(VERIFY_THREADS)

# The checker's own name for the equivalence target
.PHONY: eqcheck eqcheck-rejects
eqcheck: check-equivalence
eqcheck-rejects: check-equivalence-rejects
