# Board calibration of the correction table: the tool, the segment files of a generated link, and its checks
CALIB_BUILD := $(BUILD)/calib
CALIB_CXX ?= g++
CALIB_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra
CALIB_MODEL_LIB := $(BUILD)/cmodel/libdsomodel.a
CALIB_GEN_SOURCES := model/gen/code8b10b.cpp model/gen/link.cpp
CALIB_GEN_HEADERS := model/gen/code8b10b.h model/gen/link.h
CALIB_TOOL := $(CALIB_BUILD)/calib
CALIB_LINKSEG := $(CALIB_BUILD)/linkseg
CALIB_CHECKER := $(CALIB_BUILD)/calib_check
CALIB_CHECK_CASES := $(sort $(wildcard tests/cases/calib/check_*.case))

.PHONY: calib check-calib calib-run calib-tb

calib: $(CALIB_TOOL) $(CALIB_LINKSEG) $(CALIB_CHECKER)

$(CALIB_TOOL): model/tools/calib.cpp model/include/dso_model.h $(CALIB_MODEL_LIB)
	@mkdir -p $(@D)
	$(CALIB_CXX) $(CALIB_CXXFLAGS) -Imodel/include -o $@ $< $(CALIB_MODEL_LIB)

$(CALIB_LINKSEG): model/tools/linkseg.cpp $(CALIB_GEN_SOURCES) $(CALIB_GEN_HEADERS)
	@mkdir -p $(@D)
	$(CALIB_CXX) $(CALIB_CXXFLAGS) -Imodel/gen -o $@ $< $(CALIB_GEN_SOURCES)

$(CALIB_CHECKER): model/tools/calib_check.cpp model/stats/stats_timing.cpp model/stats/common.h \
  $(CALIB_GEN_SOURCES) $(CALIB_GEN_HEADERS) $(CALIB_MODEL_LIB)
	@mkdir -p $(@D)
	$(CALIB_CXX) $(CALIB_CXXFLAGS) -Imodel/include -Imodel/gen -Imodel/stats -o $@ $< $(CALIB_GEN_SOURCES) $(CALIB_MODEL_LIB)

# Tables from one full-depth segment of each check case, per channel and pooled, against stats_timing
# on the same links. Then three planted faults: a stretch of channel 1 zeroed in one segment must make
# the tables differ, a segment without its magic must be refused, and a copy of the tool that skips
# the first block of every record must miss the edges in the first block of check_d.
CALIB_CHECK_DIR := $(CALIB_BUILD)/check
CALIB_SETTINGS := --set threshold=2040

check-calib: calib
	@test -n "$(CALIB_CHECK_CASES)" || { echo "check-calib: no check cases in tests/cases/calib"; exit 1; }
	rm -rf $(CALIB_CHECK_DIR)
	@mkdir -p $(CALIB_CHECK_DIR)
	for file in $(CALIB_CHECK_CASES); do \
	  $(CALIB_LINKSEG) $$file $(CALIB_CHECK_DIR)/$$(basename $$file .case) || exit 1; \
	done
	$(CALIB_TOOL) $(CALIB_SETTINGS) --histogram $(CALIB_CHECK_DIR)/histogram.txt -o $(CALIB_CHECK_DIR)/channels.writes \
	  $(CALIB_CHECK_DIR)/check_*.seg
	$(CALIB_CHECKER) table --histogram $(CALIB_CHECK_DIR)/histogram.txt $(CALIB_CHECK_DIR)/channels.writes \
	  $(CALIB_CHECK_CASES)
	$(CALIB_TOOL) $(CALIB_SETTINGS) --pool -o $(CALIB_CHECK_DIR)/pooled.writes $(CALIB_CHECK_DIR)/check_*.seg
	$(CALIB_CHECKER) table --pool $(CALIB_CHECK_DIR)/pooled.writes $(CALIB_CHECK_CASES)
	mkdir -p $(CALIB_CHECK_DIR)/zeroed $(CALIB_CHECK_DIR)/magic
	cp $(CALIB_CHECK_DIR)/check_*.seg $(CALIB_CHECK_DIR)/zeroed/
	cp $(CALIB_CHECK_DIR)/check_*.seg $(CALIB_CHECK_DIR)/magic/
	dd if=/dev/zero of=$(CALIB_CHECK_DIR)/zeroed/check_b-000.seg bs=1 seek=$$((8192 + 65536 + 20000)) count=4000 \
	  conv=notrunc status=none
	$(CALIB_TOOL) $(CALIB_SETTINGS) -o $(CALIB_CHECK_DIR)/zeroed.writes $(CALIB_CHECK_DIR)/zeroed/*.seg
	! $(CALIB_CHECKER) table $(CALIB_CHECK_DIR)/zeroed.writes $(CALIB_CHECK_CASES) > $(CALIB_CHECK_DIR)/zeroed.txt
	grep -q "^channel 1: bank 1, [1-9][0-9]* of 512 entries differ" $(CALIB_CHECK_DIR)/zeroed.txt
	printf 'XXXX' | dd of=$(CALIB_CHECK_DIR)/magic/check_c-000.seg bs=1 conv=notrunc status=none
	! $(CALIB_TOOL) $(CALIB_SETTINGS) -o $(CALIB_CHECK_DIR)/magic.writes $(CALIB_CHECK_DIR)/magic/*.seg \
	  2> $(CALIB_CHECK_DIR)/magic.txt
	grep -q "check_c-000.seg: no segment magic" $(CALIB_CHECK_DIR)/magic.txt
	mkdir -p $(CALIB_CHECK_DIR)/skip
	sed 's/for (uint64_t n = 0; n < blocks; n++)/for (uint64_t n = 1; n < blocks; n++)/' model/tools/calib.cpp \
	  > $(CALIB_CHECK_DIR)/skip/calib.cpp
	! cmp -s model/tools/calib.cpp $(CALIB_CHECK_DIR)/skip/calib.cpp
	$(CALIB_CXX) $(CALIB_CXXFLAGS) -Imodel/include -o $(CALIB_CHECK_DIR)/skip/calib $(CALIB_CHECK_DIR)/skip/calib.cpp \
	  $(CALIB_MODEL_LIB)
	$(CALIB_CHECK_DIR)/skip/calib $(CALIB_SETTINGS) --histogram $(CALIB_CHECK_DIR)/skip/histogram.txt \
	  -o $(CALIB_CHECK_DIR)/skip.writes $(CALIB_CHECK_DIR)/check_*.seg
	! $(CALIB_CHECKER) table --histogram $(CALIB_CHECK_DIR)/skip/histogram.txt $(CALIB_CHECK_DIR)/skip.writes \
	  $(CALIB_CHECK_CASES) > $(CALIB_CHECK_DIR)/skip.txt
	test $$(grep -c "^channel [0-3]: [1-9][0-9]* of 512 histogram bins differ" $(CALIB_CHECK_DIR)/skip.txt) -eq 4

# Tables per channel from the check cases, for a case of the top-level testbench
CALIB_TB_WRITES := $(CALIB_BUILD)/tb/channels.writes

calib-tb: $(CALIB_TB_WRITES)

$(CALIB_TB_WRITES): $(CALIB_TOOL) $(CALIB_LINKSEG) $(CALIB_CHECK_CASES)
	rm -rf $(@D)
	@mkdir -p $(@D)
	for file in $(CALIB_CHECK_CASES); do \
	  $(CALIB_LINKSEG) $$file $(@D)/$$(basename $$file .case) || exit 1; \
	done
	$(CALIB_TOOL) $(CALIB_SETTINGS) -o $@ $(@D)/check_*.seg

# Calibration of a board stand-in, outside CI: 16 full-depth segments of the board link, then the
# trigger time error on a fresh link with the tables per channel and pooled
CALIB_RUN_DIR := $(CALIB_BUILD)/run

calib-run: calib
	rm -rf $(CALIB_RUN_DIR)
	@mkdir -p $(CALIB_RUN_DIR)
	$(CALIB_LINKSEG) tests/cases/calib/board.case $(CALIB_RUN_DIR)/board
	$(CALIB_TOOL) $(CALIB_SETTINGS) --histogram $(CALIB_RUN_DIR)/histogram.txt -o $(CALIB_RUN_DIR)/channels.writes \
	  $(CALIB_RUN_DIR)/board-*.seg
	$(CALIB_TOOL) $(CALIB_SETTINGS) --pool -o $(CALIB_RUN_DIR)/pooled.writes $(CALIB_RUN_DIR)/board-*.seg
	$(CALIB_CHECKER) measure $(CALIB_RUN_DIR)/channels.writes tests/cases/calib/fresh.case $(CALIB_RUN_DIR)/channels
	$(CALIB_CHECKER) measure $(CALIB_RUN_DIR)/pooled.writes tests/cases/calib/fresh.case $(CALIB_RUN_DIR)/pooled
	$(CALIB_CHECKER) measure $(CALIB_RUN_DIR)/channels.writes tests/cases/calib/fresh_noise.case \
	  $(CALIB_RUN_DIR)/channels-noise
