# Top level RTL folders
RTL_DIRS := rtl/common rtl/top
