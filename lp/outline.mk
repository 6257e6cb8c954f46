# The A stepping's outline at RTL freeze, which the low-power derivative keeps: 274.266 x 184.410 um
export DIE_AREA = 0 0 274.266 184.410
export CORE_AREA = 2.160 2.160 272.106 182.250
