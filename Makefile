# Barletta-RSE build

BUILD ?= build
THREADS ?= 8
LEVELS := rse_shard rse_top
SIGNOFF_OUT := $(BUILD)/signoff

# the top is synthesized against the placed shard's timing view
SHARD_LIB ?= $(BUILD)/rse_shard/flow/results/asap7/rse_shard/base/rse_shard_slow.lib

.PHONY: all ci model signoff hash signoff-rse_shard signoff-rse_top checks-rse_shard checks-rse_top

all: $(addprefix place-,$(LEVELS))

include tools/synth.mk
include tools/flow.mk
include scripts/power.mk
include tools/views.mk
include tools/flat.mk
include scripts/handoff.mk
include scripts/census.mk
include tools/sim.mk
include protocol/model.mk

# regenerate the hash package and its table
hash:
	python3 scripts/gen_hash.py

# synthesize the top against the placed shard's views
synth-rse_top: views-rse_shard
views-rse_shard: synth-rse_shard

# run lock, design and bench checks of one level
bench-%: sram-power
	signoff run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*.bench

# build a level to GDS and its views, and run the whole sign-off on it
# (SIGNOFF_ARGS=--record renews the level's figures in runs/signoff.csv)
SIGNOFF_ARGS ?=
signoff-rse_shard: sram-power final-rse_shard
	signoff run signoff/rse_shard.toml $(SIGNOFF_ARGS)

# The top's sign-off reads the shard's power and verdict from the shard's own
# run, which it needs before it starts, but need not repeat
signoff-rse_top: sram-power final-rse_top $(SIGNOFF_OUT)/rse_shard/report.json
	signoff run signoff/rse_top.toml $(SIGNOFF_ARGS)

$(SIGNOFF_OUT)/rse_shard/report.json:
	$(MAKE) --no-print-directory signoff-rse_shard

# the project's own checks of each routed level
checks-rse_shard: scan-flush-rse_shard xcheck-rse_shard targets-rse_shard ir-map-rse_shard latency-rse_shard \
	virus-netlist-rse_shard power-groups-rse_shard
checks-rse_top: scan-flush-rse_top xcheck-rse_top targets-rse_top ir-spread-rse_top flat-timing flat-skew drc-strip-rse_top \
	virus-netlist-rse_top power-groups-rse_top ir-flat-rse_top bump-check-rse_top

# Every check runs, and make fails at the end if any of them failed
signoff:
	status=0; \
	for target in signoff-rse_shard checks-rse_shard signoff-rse_top checks-rse_top ; do \
		$(MAKE) -k --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# run the landing checks
ci:
	bash scripts/ci_steps.sh
