# Reference model: library, front ends, unit tests and measurements

MODEL_BUILD := $(BUILD)/model
MODEL_LIB := $(MODEL_BUILD)/libamber_model.a
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -std=c++17 -O2 -fPIC -Wall -Wextra -Werror -Imodel/include

MODEL_LIB_SOURCES := $(wildcard model/src/*.cpp)
MODEL_LIB_OBJECTS := $(patsubst model/src/%.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_LIB_SOURCES))
MODEL_TOOLS := amber_tables amber_expect amber_measure amber_encode
MODEL_TOOL_BINARIES := $(addprefix $(MODEL_BUILD)/,$(MODEL_TOOLS))
MODEL_TESTS := $(MODEL_BUILD)/model_tests

# keep the tool objects that the pattern rules would delete
.SECONDARY: $(patsubst %,$(MODEL_BUILD)/obj/tools/%.o,$(MODEL_TOOLS))

.PHONY: model-test model-figures model-tables model-lib

model-lib: $(MODEL_LIB)

$(MODEL_BUILD)/obj/%.o: model/src/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -MMD -MP -c $< -o $@

$(MODEL_BUILD)/obj/tools/%.o: model/tools/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -MMD -MP -c $< -o $@

$(MODEL_BUILD)/obj/tests/%.o: model/tests/%.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -MMD -MP -c $< -o $@

$(MODEL_LIB): $(MODEL_LIB_OBJECTS)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/amber_%: $(MODEL_BUILD)/obj/tools/amber_%.o $(MODEL_LIB)
	$(MODEL_CXX) $^ -o $@

$(MODEL_TESTS): $(patsubst model/tests/%.cpp,$(MODEL_BUILD)/obj/tests/%.o,$(wildcard model/tests/*.cpp)) $(MODEL_LIB)
	$(MODEL_CXX) $^ -o $@

-include $(wildcard $(MODEL_BUILD)/obj/*.d $(MODEL_BUILD)/obj/*/*.d)

# CI entry: committed tables, unit tests, quick measurement
model-test: $(MODEL_LIB) $(MODEL_TOOL_BINARIES) $(MODEL_TESTS)
	$(MODEL_BUILD)/amber_tables --check rtl/tables
	$(MODEL_TESTS) --tables rtl/tables
	$(MODEL_BUILD)/amber_measure --quick

model-figures: $(MODEL_BUILD)/amber_measure
	set -o pipefail; $(MODEL_BUILD)/amber_measure | tee $(MODEL_BUILD)/figures.txt

model-tables: $(MODEL_BUILD)/amber_tables
	$(MODEL_BUILD)/amber_tables rtl/tables
