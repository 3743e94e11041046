# Bit-exact trigger-chain model: library and command-line runner
CMODEL_DIR := $(BUILD)/cmodel
CMODEL_CXX ?= g++
CMODEL_CXXFLAGS := -std=c++17 -O2 -fPIC -Wall -Wextra -Imodel/include -MMD -MP

CMODEL_SRC := $(wildcard model/src/*.cpp)
CMODEL_OBJ := $(patsubst model/src/%.cpp,$(CMODEL_DIR)/obj/%.o,$(CMODEL_SRC))
CMODEL_LIB := $(CMODEL_DIR)/libdsomodel.a
CMODEL_TOOL := $(CMODEL_DIR)/dsomodel

.PHONY: cmodel check-cmodel
cmodel: $(CMODEL_LIB) $(CMODEL_TOOL)

$(CMODEL_DIR)/obj/%.o: model/src/%.cpp
	@mkdir -p $(dir $@)
	$(CMODEL_CXX) $(CMODEL_CXXFLAGS) -c $< -o $@

$(CMODEL_LIB): $(CMODEL_OBJ)
	rm -f $@
	ar rcs $@ $^

$(CMODEL_DIR)/obj/dsomodel.o: model/tools/dsomodel.cpp
	@mkdir -p $(dir $@)
	$(CMODEL_CXX) $(CMODEL_CXXFLAGS) -c $< -o $@

$(CMODEL_TOOL): $(CMODEL_DIR)/obj/dsomodel.o $(CMODEL_LIB)
	$(CMODEL_CXX) -o $@ $^

check-cmodel: $(CMODEL_TOOL)
	$(CMODEL_TOOL) --self-test

-include $(CMODEL_OBJ:.o=.d) $(CMODEL_DIR)/obj/dsomodel.d
