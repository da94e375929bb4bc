# Planted faults from mutations/table.tsv, each in its own copy under build/mutation

MUTATION_TIMEOUT := 1200

.PHONY: mutation

mutation:
	flow/mutate.py run --timeout $(MUTATION_TIMEOUT)
