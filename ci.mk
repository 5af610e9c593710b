# CONTINUOUS INTEGRATION
# The bench, its mutants, the model's unit tests, the packing rate runs, then the flow through placement with its checks.
CI_THREADS ?= 8

.PHONY: ci ci-bench ci-model packing-rate lint xcheck
ci: ci-bench ci-model packing-rate ci-flow

# Coverage joined at RTL freeze. The archive revision runs its own bench.
ci-bench:
	signoff run signoff/foyer_t2.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out build/signoff/ci_bench
	signoff run signoff/foyer_t2.toml -D revision=archive --only lock,design,bench -j $(CI_THREADS) --out build/signoff/ci_archive

ci-model:
	python3 -m pytest -q tests/test_model.py

# Packing rate runs of the bench in both revisions, one build for each HULL_POINTS. The sign-off
# bench check cannot build HULL_POINTS 20 and its design lists are full. Every build runs even
# after one fails, so that CI shows all the figures.
PACKING_RATE_DIR ?= build/packing_rate

packing-rate:
	status=0; \
	HULL_POINTS=20 OUT_DIR=$(PACKING_RATE_DIR)/cinema_hp20 tests/packing_rate/run.sh orders rpcl_latency single_packets || status=1; \
	HULL_POINTS=20 REVISION=archive OUT_DIR=$(PACKING_RATE_DIR)/archive_hp20 tests/packing_rate/run.sh rpcl_latency single_packets || status=1; \
	HULL_POINTS=12 OUT_DIR=$(PACKING_RATE_DIR)/cinema_hp12 tests/packing_rate/run.sh rpcl_latency single_packets || status=1; \
	HULL_POINTS=12 REVISION=archive OUT_DIR=$(PACKING_RATE_DIR)/archive_hp12 tests/packing_rate/run.sh rpcl_latency single_packets || status=1; \
	exit $$status

# OWN CHECKS
lint:
	scripts/lint.sh

xcheck:
	scripts/xcheck/run.sh
