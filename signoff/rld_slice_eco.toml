include = "signoff/rld_slice.limits.toml"
design = "designs/rld_slice.json"

# Run from the patched copy's root (build/eco/src), where the patched RTL and cases stand. The
# routed slice of release 1.0 is linked into the copy's build/base.
[files]
synth = "build/flow/rld_slice/results/ihp-sg13g2/rld_slice/base/1_2_yosys.v"
odb = "build/eco/rld_slice/6_final.odb"
gds = "build/eco/rld_slice/6_final.gds"

[frozen]
start = "build/base/rld_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # BEGIN CELLS FROM THE CHANGE LIST (flow/scripts/eco_frozen.py)
    # flops that the patch adds, new sinks of the clock tree
    'u_sequencer.burst_cut_held$_DFF_PN0_',
    'u_sequencer.entry_cut\[0\]$_DFF_PN0_',
    'u_sequencer.entry_cut\[1\]$_DFF_PN0_',
    'u_sequencer.entry_cut\[2\]$_DFF_PN0_',
    'u_sequencer.entry_cut\[3\]$_DFF_PN0_',
    # cells of the old cones that the sweep removed, and cells that the repair replaced
    '_1679_',
    '_1680_',
    '_1687_',
    '_1688_',
    '_1689_',
    '_1740_',
    '_1741_',
    '_1746_',
    '_1747_',
    '_1748_',
    '_1750_',
    '_1780_',
    '_1781_',
    '_1782_',
    '_1783_',
    '_1784_',
    '_1785_',
    '_1786_',
    '_1787_',
    '_1872_',
    '_1873_',
    '_1874_',
    '_1876_',
    '_1877_',
    '_1885_',
    '_1886_',
    '_1913_',
    '_1914_',
    '_1915_',
    '_1940_',
    '_1941_',
    '_1943_',
    '_1944_',
    '_1945_',
    '_1946_',
    '_1947_',
    '_1948_',
    '_1949_',
    '_1950_',
    '_1951_',
    '_1952_',
    '_2540_',
    '_2541_',
    '_2542_',
    '_2543_',
    '_2544_',
    '_2545_',
    '_2561_',
    '_2562_',
    '_2883_',
    '_3075_',
    '_3076_',
    '_3077_',
    '_3092_',
    '_3093_',
    '_3094_',
    '_3146_',
    '_3147_',
    '_3148_',
    '_3149_',
    '_3150_',
    '_3151_',
    '_3152_',
    '_3153_',
    '_3155_',
    '_3157_',
    '_3158_',
    '_3159_',
    '_3160_',
    '_3161_',
    '_3162_',
    '_3163_',
    '_3164_',
    '_3181_',
    '_3182_',
    '_3183_',
    '_3184_',
    '_3185_',
    '_3186_',
    '_3188_',
    '_3211_',
    '_3213_',
    '_3214_',
    '_3215_',
    '_3216_',
    '_3217_',
    '_3263_',
    '_3264_',
    '_3265_',
    '_3266_',
    '_3267_',
    '_3268_',
    '_3269_',
    '_3270_',
    '_3271_',
    '_3275_',
    '_3277_',
    '_3278_',
    '_3279_',
    '_3280_',
    '_3288_',
    '_3289_',
    '_3290_',
    '_3291_',
    '_3292_',
    '_3293_',
    '_3294_',
    '_3295_',
    '_3296_',
    '_3297_',
    '_3298_',
    '_3299_',
    '_3300_',
    '_3301_',
    '_3302_',
    '_3303_',
    '_3304_',
    '_3305_',
    '_3306_',
    '_3307_',
    '_3309_',
    '_3310_',
    '_3311_',
    '_3312_',
    '_3313_',
    '_3315_',
    '_3316_',
    '_3317_',
    '_3318_',
    '_3319_',
    '_3321_',
    '_3322_',
    '_3323_',
    '_3324_',
    '_3325_',
    '_3326_',
    '_3327_',
    '_3328_',
    '_3329_',
    '_3331_',
    '_3332_',
    '_3333_',
    '_3334_',
    '_3335_',
    '_3336_',
    '_3337_',
    '_3338_',
    '_3340_',
    '_3341_',
    '_3342_',
    '_3343_',
    '_3344_',
    '_3345_',
    '_3346_',
    '_3347_',
    '_3348_',
    '_3349_',
    '_3350_',
    '_3351_',
    '_3352_',
    '_3353_',
    '_3354_',
    '_3355_',
    '_3356_',
    '_3357_',
    '_3358_',
    '_3359_',
    '_3360_',
    '_3362_',
    '_3363_',
    '_3364_',
    '_3365_',
    '_3366_',
    '_3367_',
    '_3368_',
    '_3369_',
    '_3370_',
    '_3371_',
    '_3372_',
    '_3373_',
    '_3374_',
    '_3375_',
    '_3376_',
    '_3377_',
    '_3378_',
    '_3379_',
    '_3380_',
    '_3382_',
    '_3383_',
    '_3384_',
    '_3385_',
    '_3386_',
    'g_bank\[0\].u_bank/_0853_',
    'g_bank\[0\].u_bank/_0854_',
    'g_bank\[0\].u_bank/_0855_',
    'g_bank\[0\].u_bank/_1523_',
    'g_bank\[0\].u_bank/_1525_',
    'g_bank\[0\].u_bank/_1528_',
    'g_bank\[0\].u_bank/_1529_',
    'g_bank\[0\].u_bank/_1530_',
    'g_bank\[0\].u_bank/_1531_',
    'g_bank\[0\].u_bank/_1532_',
    'g_bank\[0\].u_bank/_1533_',
    'g_bank\[0\].u_bank/_1534_',
    'g_bank\[0\].u_bank/_1535_',
    'g_bank\[0\].u_bank/_1536_',
    'g_bank\[0\].u_bank/_1537_',
    'g_bank\[0\].u_bank/_1538_',
    'g_bank\[0\].u_bank/_1541_',
    'g_bank\[0\].u_bank/_1555_',
    'g_bank\[0\].u_bank/_1556_',
    'g_bank\[0\].u_bank/_1557_',
    'g_bank\[0\].u_bank/_1569_',
    'g_bank\[0\].u_bank/_1570_',
    'g_bank\[0\].u_bank/_1571_',
    'g_bank\[0\].u_bank/_1580_',
    'g_bank\[0\].u_bank/_1581_',
    'g_bank\[0\].u_bank/_1582_',
    'g_bank\[0\].u_bank/_1594_',
    'g_bank\[0\].u_bank/_1595_',
    'g_bank\[0\].u_bank/_1596_',
    'g_bank\[0\].u_bank/_1609_',
    'g_bank\[0\].u_bank/_1610_',
    'g_bank\[0\].u_bank/_1611_',
    'g_bank\[0\].u_bank/_1623_',
    'g_bank\[0\].u_bank/_1624_',
    'g_bank\[0\].u_bank/_1625_',
    'g_bank\[0\].u_bank/_1638_',
    'g_bank\[0\].u_bank/_1639_',
    'g_bank\[0\].u_bank/_1640_',
    'g_bank\[0\].u_bank/_1649_',
    'g_bank\[0\].u_bank/_1650_',
    'g_bank\[0\].u_bank/_1651_',
    'g_bank\[0\].u_bank/_1652_',
    'g_bank\[0\].u_bank/_1654_',
    'g_bank\[0\].u_bank/_1655_',
    'g_bank\[0\].u_bank/_1656_',
    'g_bank\[0\].u_bank/_1678_',
    'g_bank\[0\].u_bank/_1681_',
    'g_bank\[0\].u_bank/_1693_',
    'g_bank\[0\].u_bank/_1694_',
    'g_bank\[0\].u_bank/_1696_',
    'g_bank\[0\].u_bank/_1697_',
    'g_bank\[0\].u_bank/_1698_',
    'g_bank\[0\].u_bank/_1704_',
    'g_bank\[0\].u_bank/_1705_',
    'g_bank\[0\].u_bank/place6836',
    'g_bank\[0\].u_bank/place6837',
    'g_bank\[0\].u_bank/place6838',
    'g_bank\[1\].u_bank/_0853_',
    'g_bank\[1\].u_bank/_0854_',
    'g_bank\[1\].u_bank/_0855_',
    'g_bank\[1\].u_bank/_1523_',
    'g_bank\[1\].u_bank/_1525_',
    'g_bank\[1\].u_bank/_1528_',
    'g_bank\[1\].u_bank/_1529_',
    'g_bank\[1\].u_bank/_1530_',
    'g_bank\[1\].u_bank/_1531_',
    'g_bank\[1\].u_bank/_1532_',
    'g_bank\[1\].u_bank/_1533_',
    'g_bank\[1\].u_bank/_1534_',
    'g_bank\[1\].u_bank/_1535_',
    'g_bank\[1\].u_bank/_1536_',
    'g_bank\[1\].u_bank/_1537_',
    'g_bank\[1\].u_bank/_1538_',
    'g_bank\[1\].u_bank/_1541_',
    'g_bank\[1\].u_bank/_1555_',
    'g_bank\[1\].u_bank/_1556_',
    'g_bank\[1\].u_bank/_1557_',
    'g_bank\[1\].u_bank/_1569_',
    'g_bank\[1\].u_bank/_1570_',
    'g_bank\[1\].u_bank/_1571_',
    'g_bank\[1\].u_bank/_1580_',
    'g_bank\[1\].u_bank/_1581_',
    'g_bank\[1\].u_bank/_1582_',
    'g_bank\[1\].u_bank/_1594_',
    'g_bank\[1\].u_bank/_1595_',
    'g_bank\[1\].u_bank/_1596_',
    'g_bank\[1\].u_bank/_1609_',
    'g_bank\[1\].u_bank/_1610_',
    'g_bank\[1\].u_bank/_1611_',
    'g_bank\[1\].u_bank/_1623_',
    'g_bank\[1\].u_bank/_1624_',
    'g_bank\[1\].u_bank/_1625_',
    'g_bank\[1\].u_bank/_1638_',
    'g_bank\[1\].u_bank/_1639_',
    'g_bank\[1\].u_bank/_1640_',
    'g_bank\[1\].u_bank/_1649_',
    'g_bank\[1\].u_bank/_1650_',
    'g_bank\[1\].u_bank/_1651_',
    'g_bank\[1\].u_bank/_1652_',
    'g_bank\[1\].u_bank/_1654_',
    'g_bank\[1\].u_bank/_1655_',
    'g_bank\[1\].u_bank/_1656_',
    'g_bank\[1\].u_bank/_1678_',
    'g_bank\[1\].u_bank/_1681_',
    'g_bank\[1\].u_bank/_1693_',
    'g_bank\[1\].u_bank/_1694_',
    'g_bank\[1\].u_bank/_1696_',
    'g_bank\[1\].u_bank/_1697_',
    'g_bank\[1\].u_bank/_1698_',
    'g_bank\[1\].u_bank/_1704_',
    'g_bank\[1\].u_bank/_1705_',
    'g_bank\[1\].u_bank/place6833',
    'g_bank\[1\].u_bank/place6834',
    'g_bank\[1\].u_bank/place6835',
    'place6839',
    'place6840',
    'place6841',
    'place6842',
    'place6844',
    'place6845',
    'place6846',
    'place6923',
    'place6924',
    'place6931',
    'place6975',
    'u_descriptors/_1842_',
    'u_descriptors/_1844_',
    'u_descriptors/_1845_',
    'u_descriptors/_2667_',
    'u_descriptors/_2668_',
    'u_descriptors/_2679_',
    'u_descriptors/_2680_',
    'u_descriptors/_2681_',
    'u_descriptors/_2682_',
    'u_descriptors/_2683_',
    'u_descriptors/_2684_',
    'u_descriptors/_2708_',
    'u_descriptors/_2709_',
    'u_descriptors/_2720_',
    'u_descriptors/_2721_',
    'u_descriptors/_2779_',
    'u_descriptors/_2788_',
    'u_descriptors/_2790_',
    'u_descriptors/_2810_',
    'u_descriptors/_2813_',
    'u_descriptors/_2819_',
    'u_descriptors/_2823_',
    'u_descriptors/_2829_',
    'u_descriptors/_2832_',
    'u_descriptors/_2837_',
    'u_descriptors/_2840_',
    'u_descriptors/_2842_',
    'u_descriptors/_2844_',
    'u_descriptors/_2849_',
    'u_descriptors/_2943_',
    'u_descriptors/_2948_',
    'u_descriptors/_2950_',
    'u_descriptors/_2955_',
    'u_descriptors/_2958_',
    'u_descriptors/_2964_',
    'u_descriptors/_2966_',
    'u_descriptors/_2971_',
    'u_descriptors/_2973_',
    'u_descriptors/_2978_',
    'u_descriptors/_2979_',
    'u_descriptors/_2982_',
    'u_descriptors/_2988_',
    'u_descriptors/_2993_',
    'u_descriptors/_2994_',
    'u_descriptors/_2995_',
    'u_descriptors/_2999_',
    'u_descriptors/_3001_',
    'u_descriptors/_3005_',
    'u_descriptors/_3038_',
    'u_descriptors/_3041_',
    'u_descriptors/_3042_',
    'u_descriptors/_3043_',
    'u_descriptors/_3048_',
    'u_descriptors/_3049_',
    'u_descriptors/_3050_',
    'u_descriptors/_3054_',
    'u_descriptors/_3058_',
    'u_descriptors/_3059_',
    'u_descriptors/_3063_',
    'u_descriptors/_3064_',
    'u_descriptors/_3067_',
    'u_descriptors/_3068_',
    'u_descriptors/_3069_',
    'u_descriptors/_3073_',
    'u_descriptors/_3074_',
    'u_descriptors/_3076_',
    'u_descriptors/_3079_',
    'u_descriptors/_3080_',
    'u_descriptors/_3081_',
    'u_descriptors/_3085_',
    'u_descriptors/_3088_',
    'u_descriptors/_3089_',
    'u_descriptors/_3090_',
    'u_descriptors/_3094_',
    'u_descriptors/_3095_',
    'u_descriptors/_3097_',
    'u_descriptors/_3100_',
    'u_descriptors/_3101_',
    'u_descriptors/_3104_',
    'u_descriptors/_3105_',
    'u_descriptors/_3106_',
    'u_descriptors/_3110_',
    'u_descriptors/_3113_',
    'u_descriptors/_3114_',
    'u_descriptors/_3137_',
    'u_descriptors/_3138_',
    'u_descriptors/_3142_',
    'u_descriptors/_3205_',
    'u_descriptors/_3206_',
    'u_descriptors/_3207_',
    'u_descriptors/_3498_',
    'u_descriptors/_3499_',
    'u_descriptors/_3500_',
    'u_descriptors/_3501_',
    'u_descriptors/_3507_',
    'u_descriptors/_3508_',
    'u_descriptors/_3509_',
    'u_descriptors/_3511_',
    'u_descriptors/_3513_',
    'u_descriptors/_3514_',
    'u_descriptors/_3515_',
    'u_descriptors/_3520_',
    'u_descriptors/_3521_',
    'u_descriptors/_3522_',
    'u_descriptors/_3523_',
    'u_descriptors/_3524_',
    'u_descriptors/_3525_',
    'u_descriptors/_3526_',
    'u_descriptors/_3527_',
    'u_descriptors/_3528_',
    'u_descriptors/_3529_',
    'u_descriptors/_3530_',
    'u_descriptors/_3531_',
    'u_descriptors/_3532_',
    'u_descriptors/_3535_',
    'u_descriptors/_3536_',
    'u_descriptors/_3537_',
    'u_descriptors/_3538_',
    'u_descriptors/_3539_',
    'u_descriptors/_3540_',
    'u_descriptors/place6935',
    'u_descriptors/place6936',
    'u_descriptors/place6937',
    'u_descriptors/place6938',
    'u_descriptors/place6960',
    'u_descriptors/place6969',
    'u_descriptors/place6970',
    # cells that the repair resized and the legalization moved
    '_3208_',
    'descriptor_row\[1\]$_DFFE_PN0P_',
    'place6830',
    'place8249',
    'u_descriptors/_2296_',
    'u_descriptors/_2657_',
    'u_descriptors/place7444',
    'u_descriptors/place8231',
    'u_descriptors/place8239',
    'u_descriptors/place8241',
    'u_parser/_4830_',
    # END CELLS FROM THE CHANGE LIST
]
reason = "the ECO removes the cells of the old cones that the patch replaces, adds five flops under their register names on existing clock leaves, and resizes a few cells for timing, which the legalization moves where the larger size no longer fits; every other cell, pin and clock tree cell stays where release 1.0 placed it (new cells, named eco_*, and fill are no start cells and need no exception)"

# ECO SIZE
# Bounds from the patch's cones (build/eco/rld_slice/cones.rpt, flow/scripts/eco_cones.py) and the
# layout ECO's repair, figures of attempts G and H in run record eco-01.
# cells_added: the cone copy is fixed by the patch, 614 logic cells and 5 flops, plus one buffer at
# the input that the new cells read (slot_start). The repair then buffers the copied nets over the
# Liberty fanout limit of 8 (the patched synthesis' own buffers are not copied) and repairs setup
# and hold: 85 cells on attempt G and 117 on H, a fifth of the copy. The bound allows 180, near
# a third.
[[goal]]
figure = "cells_added"
max = 800

# cells_removed: the sweep removes the old cells that fed only changed endpoints, 444 by the cone
# file; the repair's buffer removal may take a few old buffers on changed paths (none on G or H).
[[goal]]
figure = "cells_removed"
max = 460

# cells_resized: old cells on changed paths that the setup repair upsized, 22 on G and 25 on H.
[[goal]]
figure = "cells_resized"
max = 40

# cells_moved: every unchanged cell is locked while the ECO legalizes, so only a resized cell that no
# longer fits where it stood moves (11 of 25 on H): at most the resized bound.
[[goal]]
figure = "cells_moved"
max = 40

# nets_rerouted: the ECO's own list holds the nets whose pins changed or that reach a changed cell
# (1,142 on G, 1,185 on H); sign-off also counts the neighbours that the detailed route moved to
# fit them, 2,120 on H. The bound is that count with a fifth more.
[[goal]]
figure = "nets_rerouted"
max = 2600

[[mode]]
name = "func"
sdc = ["constraints/rld_slice_func.sdc", "constraints/rld_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rld_slice_shift.sdc", "constraints/rld_slice.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The slice is tested where it stands, in the top's bench, which holds the plan SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Slice port budgets, derived from the top floorplan in the floorplan notes (Slice port budgets).
# Test ports share them: shift runs at 40 ns, far inside.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops in the floorplan and are stitched by location after global placement"
