# The main process of tb_roc_top becomes one coroutine of about 90,000 lines in the largest file of
# the module, which took g++ nine minutes at -O2 and takes one at -O0. That file is compiled
# without optimization and without the precompiled header, whose flags must match. The command
# line sets OPT_FAST, so only an override reaches the file.
main_process := $(patsubst %.cpp,%.o,$(firstword $(shell ls -S $(VM_PREFIX)_tb_roc_top__[0-9]*.cpp 2> /dev/null)))
$(main_process): override OPT_FAST = -O0
$(main_process): VK_PCH_I_FAST = -include $(VM_PREFIX)__pch.h
