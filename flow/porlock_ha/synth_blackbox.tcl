# slang keeps the black box's default ENTRIES on each bank instance, which OpenROAD and OpenSTA can't
# read; the RTL instantiates ha_bank with no parameter, so the value is dropped
setparam -unset ENTRIES t:ha_bank
