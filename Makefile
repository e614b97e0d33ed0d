# ampdu_aggregator: model, bench, flow and sign-off

SIGNOFF_CONFIG = signoff/ampdu_aggregator.toml
SIGNOFF_JOBS ?= 8
PYTEST = python3 -m pytest -q -p no:cacheprovider

include flow/flow.mk

.PHONY: test model-test bench early signoff

# the test command of CI
test: model-test bench ci-place early

model-test:
	$(PYTEST) model/tests

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench

early:
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(SIGNOFF_JOBS) --out build/signoff/early

signoff: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
