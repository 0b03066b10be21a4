# Read after the makefile that Verilator writes for a testbench.
# Verilator puts a testbench's initial block, with every task inlined, into
# one coroutine of about 185,000 lines, which gcc takes 17 minutes to
# optimize. It only sequences the test, so the files above 5 MB are built
# without optimization and without the precompiled header, which needs the
# same optimization level.
LARGE_OBJECTS := $(patsubst %.cpp,%.o,$(notdir $(shell find . -maxdepth 1 -name '*.cpp' -size +5M)))

$(LARGE_OBJECTS): CPPFLAGS += -O0
$(LARGE_OBJECTS): VK_PCH_I_FAST =
