# cells with scan flops and SRAMs 2365664 um2, utilization 56.0%
DIE_AREA = 0 0 3600.00 1200.00
CORE_AREA = 10.00 10.00 3590.00 1190.00
