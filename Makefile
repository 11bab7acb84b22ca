# Barletta-RSE build

BUILD ?= build
THREADS ?= 8
LEVELS := rse_shard rse_top
SIGNOFF_OUT := $(BUILD)/signoff

# the top is synthesized against the placed shard's timing view, once there is one
SHARD_LIB ?= $(wildcard $(BUILD)/rse_shard/flow/results/asap7/rse_shard/base/rse_shard_slow.lib)

.PHONY: all ci model signoff hash

all: $(addprefix place-,$(LEVELS))

include tools/synth.mk
include tools/flow.mk
include tools/views.mk
include tools/flat.mk
include tools/sim.mk
include protocol/model.mk

# regenerate the hash package and its table
hash:
	python3 scripts/gen_hash.py

# prove the placed netlist of a level equal to its RTL
eqcheck-place-%:
	$(MAKE) --no-print-directory eqcheck-$* EQCHECK_NETLIST_$*=$(BUILD)/$*/flow/placed.v EQCHECK_SCAN=1

# run lock, design and bench checks of one level
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(SIGNOFF_OUT)/$*.bench

# run the whole sign-off of one level
signoff-%:
	signoff run signoff/$*.toml

signoff: signoff-rse_shard signoff-rse_top

# run the landing checks
ci:
	bash scripts/ci_steps.sh
