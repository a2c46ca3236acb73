# Release 1.4 function

METAL_BUILD ?= $(CURDIR)/build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_PATCHES = $(sort $(wildcard eco/metal/*.patch))
METAL_BENCH_PERIODS ?= 0.833 1.0
METAL_MUTANT_JOBS ?= 3

.PHONY: metal-source metal-design metal-test-model metal-bench metal-function-signoff metal-line-mutants

metal-source: $(METAL_SRC)/done
metal-design: $(METAL_BUILD)/design.json

# Stamp the content of a step's inputs
define metal_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal: $(@D) inputs changed"; fi
endef

# Copy release 1.1's patched sources and apply the release 1.4 patches
# Release 1.1's stamp stands for the content of its copy. The patches are applied without fuzz,
# so one that no longer fits its context stops the build.
$(METAL_BUILD)/source.sha: $(ECO_SRC)/done FORCE
	$(call metal_stamp,$(ECO_BUILD)/source.sha $(METAL_PATCHES) eco/metal.mk,"patches=$(METAL_PATCHES)")

$(METAL_SRC)/done: $(METAL_BUILD)/source.sha
	@test -n "$(METAL_PATCHES)" || { echo "metal: no patch in eco/metal/"; exit 1; }
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	tar -cf - -C $(ECO_SRC) --exclude=__pycache__ --exclude=.pytest_cache $(ECO_COPIED) | tar -xf - -C $(METAL_SRC)
	@for patch in $(METAL_PATCHES); do \
	  echo "metal: applying $$patch"; \
	  patch -d $(METAL_SRC) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -r - -i $(CURDIR)/$$patch \
	    || { echo "metal: $$patch does not apply cleanly to release 1.1's sources"; exit 1; }; \
	done
	touch $@

# Describe the patched copy at the grade's clock and constraints
$(METAL_BUILD)/design.json: $(METAL_SRC)/done eco/design.py
	$(PYTHON) eco/design.py --source $(METAL_SRC) --root $(CURDIR) --out $@ --clock clk=$(GRADE_CLOCK_NS) \
	  --flow-config $(GRADE_CONFIG) --sdc $(GRADE_SDC)

# Model, generators and cases of the patched copy
metal-test-model: $(METAL_SRC)/done
	cd $(METAL_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider tests/test_model.py

# Bench of the patched copy at the grade's period and at release 1.1's
metal-bench: $(METAL_SRC)/done
	cd $(METAL_SRC) && $(PYTHON) scripts/run_bench.py --jobs 4 --folder periods \
	  $(addprefix --period ,$(METAL_BENCH_PERIODS))

# Sign-off of the patched sources: lock, design and bench
metal-function-signoff: metal-design
	$(SIGNOFF) run signoff/lastovo_metal.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(CI_OUT)/metal_function

# Mutants of the lines that the RTL patch adds or changes, each caught by some run of the bench
# With --matrix, each of the clear's runs judges every mutant, and the report says which caught it.
METAL_LINE_MUTANT_ARGS ?= --matrix
metal-line-mutants: $(METAL_SRC)/done
	$(PYTHON) scripts/line_mutants.py --source $(METAL_SRC) --patch eco/metal/rtl.patch \
	  --scratch $(METAL_BUILD)/line_mutants --period $(GRADE_CLOCK_NS) --jobs $(METAL_MUTANT_JOBS) \
	  $(METAL_LINE_MUTANT_ARGS)
