# The BIST write data is registered once per group of SRAM data pins
# (rtl/partition/rcmc_partition.sv); these registers are equal, and flat
# synthesis would merge them into one that drives 208 pins, so each is kept.
setattr -set keep 1 {rcmc_partition/c:$driver$bist_din_*}
