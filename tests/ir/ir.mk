# Static IR drop for the virus and sustained workloads

BUILD ?= build

.PHONY: ir-runs ir-maps ir-maps-fail ir-whatif check-ir check-ir-fail

IR_VIRUS ?= $(BUILD)/signoff/ir_virus
IR_SUSTAINED ?= $(BUILD)/signoff/ir_sustained
IR_MAPS_OUT ?= runs/ir
IR_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
IR_BUMP_PITCH := $(shell sed -n 's/^export BUMP_PITCH = //p' flow/config.mk)
IR_BUMP_PAD := $(shell sed -n 's/^export BUMP_PAD = //p' flow/config.mk)
IR_BUMPS = --pitch $(IR_BUMP_PITCH) --pad $(IR_BUMP_PAD)
IR_MAPS = $${PYTHON_EXE:-python3} tests/ir/ir_map.py maps --sources signoff/power_sources.toml \
  --lef $(IR_LEFS) $(IR_BUMPS)

# Sign-off's power and ir groups on the final database, once for each workload
ir-runs: macro-libs
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only power,ir --out $(IR_VIRUS)
	signoff run signoff/estoril_rrt_sustained.toml -j $(SIGNOFF_CORES) --only power,ir --out $(IR_SUSTAINED)

# Drop maps, table and hot spots from those two runs
# IR_RUN names the database and the run on every map and in the table, for example
# IR_RUN="release-2 database (commit 1e1d92d), signoff --only power,ir".
ir-maps:
	@test -n "$(IR_RUN)" || { echo "ir-maps: set IR_RUN to the database and run that the maps show"; exit 1; }
	$(IR_MAPS) --virus $(IR_VIRUS) --sustained $(IR_SUSTAINED) --run "$(IR_RUN)" --out $(IR_MAPS_OUT)

# Drop of a changed grid script, on the virus run's database and instance power
# Every run rebuilds the grid, so compare it with a run of flow/scripts/pdn.tcl.
IR_PDN ?= flow/scripts/pdn.tcl
IR_WHATIF ?= $(BUILD)/ir_whatif
ir-whatif:
	mkdir -p $(IR_WHATIF)
	WHATIF_ODB=$(IR_VIRUS)/layout/final.odb WHATIF_POWER=$(IR_VIRUS)/power/instances.tsv \
	  WHATIF_PDN=$(IR_PDN) WHATIF_OUT=$(IR_WHATIF) BUMP_PITCH=$(IR_BUMP_PITCH) BUMP_PAD=$(IR_BUMP_PAD) \
	  openroad -exit -no_init -threads 1 tests/ir/grid_whatif.tcl > $(IR_WHATIF)/openroad.log 2>&1 \
	  || { tail -n 5 $(IR_WHATIF)/openroad.log; echo "ir-whatif: FAIL, see $(IR_WHATIF)/openroad.log"; exit 1; }
	@grep -E "^grid_whatif|^Net |^Worstcase IR drop|^Percentage drop" $(IR_WHATIF)/openroad.log

# A truncated, a garbled, a missing and a stale voltage file and a truncated
# current file must each stop the maps
ir-maps-fail:
	bash tests/ir/maps_fail.sh $(IR_VIRUS) $(IR_SUSTAINED) $(BUILD)/ir_maps_fail $(IR_MAPS)

# Early estimate only, from RTL activity on any database
# Its power comes from an RTL simulation, 41 mW for the virus on the release-2
# database where sign-off's power group reads 54.7 mW, so its drops run low. The
# figures that count are sign-off's power and ir groups, drawn by ir-maps.
check-ir:
	bash scripts/check_ir.sh $(IR_ODB)

# A limit of 0.01% must be refused
check-ir-fail:
	@if bash scripts/check_ir.sh --limit 0.01 --out $(BUILD)/ir_fail $(IR_ODB); then \
	  echo "check-ir-fail: a 0.01% limit passed"; exit 1; \
	else \
	  grep -q "^IR FAIL: virus .* over 0.01%" $(BUILD)/ir_fail/summary.txt \
	    || { echo "check-ir-fail: the check failed for another reason"; exit 1; }; \
	  echo "check-ir-fail: a 0.01% limit was refused, as it must be"; \
	fi
