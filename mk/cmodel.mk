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

# Sequence mode unit tests, and the same against a model whose PB gate lets B borrow A's last symbol
SEQ_TEST_SOURCES := model/tests/test_sequence.cpp model/gen/code8b10b.cpp
SEQ_TEST_FLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include -Imodel/gen
SEQ_BAD_DIR := $(CMODEL_DIR)/sequence-bad

.PHONY: check-model-sequence check-model-sequence-bad
check-cmodel: check-model-sequence

$(CMODEL_DIR)/test_sequence: $(SEQ_TEST_SOURCES) model/gen/code8b10b.h $(CMODEL_LIB)
	$(CMODEL_CXX) $(SEQ_TEST_FLAGS) -o $@ $(SEQ_TEST_SOURCES) $(CMODEL_LIB)

check-model-sequence: $(CMODEL_DIR)/test_sequence
	$(CMODEL_DIR)/test_sequence

check-model-sequence-bad: $(SEQ_TEST_SOURCES) model/gen/code8b10b.h $(CMODEL_SRC)
	@mkdir -p $(SEQ_BAD_DIR)
	sed 's|window_count_ >= uint64_t(b_length)|window_count_ + 1 >= uint64_t(b_length)|' model/src/chain.cpp \
	  > $(SEQ_BAD_DIR)/chain.cpp
	! cmp -s model/src/chain.cpp $(SEQ_BAD_DIR)/chain.cpp
	$(CMODEL_CXX) $(SEQ_TEST_FLAGS) -Imodel/src -o $(SEQ_BAD_DIR)/test_sequence $(SEQ_TEST_SOURCES) \
	  $(SEQ_BAD_DIR)/chain.cpp $(filter-out model/src/chain.cpp,$(CMODEL_SRC))
	$(SEQ_BAD_DIR)/test_sequence > $(SEQ_BAD_DIR)/run.log; status=$$?; cat $(SEQ_BAD_DIR)/run.log; [ $$status -eq 1 ]
	grep -q '^FAIL PB gate: A = K28.5 with B = K28.5 D16.2 on idle raises no candidate' $(SEQ_BAD_DIR)/run.log
	grep -q '^PASS B five symbols after A' $(SEQ_BAD_DIR)/run.log
