# Link generator, model unit tests and model statistics

GEN_BUILD := $(BUILD)/gen
GEN_CXX ?= g++
GEN_CXXFLAGS ?= -std=c++17 -O2 -Wall -Wextra
GEN_LIB_SOURCES := model/gen/code8b10b.cpp model/gen/link.cpp
GEN_LIB_HEADERS := model/gen/code8b10b.h model/gen/link.h
GEN_CASES := $(sort $(wildcard tests/cases/*.case))
GEN_MODEL_LIB := $(BUILD)/cmodel/libdsomodel.a

.PHONY: gen gen-cases check-gen check-cmodel check-model-unit stats

gen: $(GEN_BUILD)/linkgen

$(GEN_BUILD)/linkgen: model/gen/linkgen.cpp $(GEN_LIB_SOURCES) $(GEN_LIB_HEADERS)
	@mkdir -p $(@D)
	$(GEN_CXX) $(GEN_CXXFLAGS) -o $@ model/gen/linkgen.cpp $(GEN_LIB_SOURCES)

$(GEN_BUILD)/test_linkgen: model/gen/test_linkgen.cpp $(GEN_LIB_SOURCES) $(GEN_LIB_HEADERS)
	@mkdir -p $(@D)
	$(GEN_CXX) $(GEN_CXXFLAGS) -o $@ model/gen/test_linkgen.cpp $(GEN_LIB_SOURCES)

# Blocks, truth and events files of every case, for the testbench and the model
gen-cases: $(GEN_BUILD)/linkgen
	@mkdir -p $(GEN_BUILD)/cases
	@set -e; for file in $(GEN_CASES); do \
	  $(GEN_BUILD)/linkgen $$file $(GEN_BUILD)/cases/$$(basename $$file .case); \
	done

check-gen: $(GEN_BUILD)/test_linkgen gen-cases
	@test -n "$(GEN_CASES)" || { echo "check-gen: no case files in tests/cases"; exit 1; }
	$(GEN_BUILD)/test_linkgen $(GEN_CASES)

# Model unit tests, run as part of check-cmodel. The library rule is in the model's own fragment.
$(GEN_BUILD)/test_model: model/tests/test_model.cpp $(GEN_LIB_SOURCES) $(GEN_LIB_HEADERS) $(GEN_MODEL_LIB)
	@mkdir -p $(@D)
	$(GEN_CXX) $(GEN_CXXFLAGS) -Imodel/include -Imodel/gen -o $@ model/tests/test_model.cpp $(GEN_LIB_SOURCES) $(GEN_MODEL_LIB)

check-cmodel: check-model-unit

check-model-unit: $(GEN_BUILD)/test_model
	$(GEN_BUILD)/test_model

# Statistics, run outside CI
STATS_BUILD := $(BUILD)/stats
STATS_PROGRAMS := $(STATS_BUILD)/stats_timing $(STATS_BUILD)/stats_loop

$(STATS_BUILD)/%: model/stats/%.cpp model/stats/common.h $(GEN_LIB_SOURCES) $(GEN_LIB_HEADERS) $(GEN_MODEL_LIB)
	@mkdir -p $(@D)
	$(GEN_CXX) $(GEN_CXXFLAGS) -Imodel/include -Imodel/gen -o $@ $< $(GEN_LIB_SOURCES) $(GEN_MODEL_LIB)

stats: $(STATS_PROGRAMS)
	$(STATS_BUILD)/stats_timing tests/cases/stats/timing.case $(STATS_BUILD)/timing
	$(STATS_BUILD)/stats_timing tests/cases/stats/timing_noise.case $(STATS_BUILD)/timing-noise
	$(STATS_BUILD)/stats_loop $(STATS_BUILD)/loop

# The CI cases through the model, decoded symbols against the generator's truth
$(GEN_BUILD)/test_cases: model/tests/test_cases.cpp model/stats/common.h $(GEN_LIB_SOURCES) $(GEN_LIB_HEADERS) $(GEN_MODEL_LIB)
	@mkdir -p $(@D)
	$(GEN_CXX) $(GEN_CXXFLAGS) -Imodel/include -Imodel/gen -o $@ model/tests/test_cases.cpp $(GEN_LIB_SOURCES) $(GEN_MODEL_LIB)

.PHONY: check-cases
check-cases: $(GEN_BUILD)/test_cases
	$(GEN_BUILD)/test_cases $(GEN_CASES)
