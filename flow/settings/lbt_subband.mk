# Sub-band partition: sources for synthesis
RTL_DIRS := rtl/common rtl/partition
