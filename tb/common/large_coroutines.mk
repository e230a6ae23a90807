# Read by make after the Verilator build's own makefile.

# A board testbench's initial process, with the tasks of every case inlined, becomes one coroutine of tens of
# thousands of lines. gcc takes minutes to optimize it, and it waits most of the time, so each file that holds a
# coroutine of more than 20,000 lines is compiled at -O0. The file is compiled without the precompiled header,
# because gcc refuses a header precompiled at another optimization level. Both settings are private, so that the
# header itself is still precompiled with the model's own flags.
LARGE_COROUTINE_FILES := $(shell awk '/^VlCoroutine / {start = FNR} /^}$$/ && start {if (FNR - start > 20000) print FILENAME; start = 0}' $(VM_PREFIX)*.cpp | sort -u)

$(LARGE_COROUTINE_FILES:.cpp=.o): private CPPFLAGS += -O0
$(LARGE_COROUTINE_FILES:.cpp=.o): private VK_PCH_I_FAST =
