run,netlist,stage_reached,timed_at,setup_wns_ns,setup_tns_ns,hold_wns_ns,grt_overflow_tracks,drc_count,die_area_um2,record
synth-32-ctx18,TAG_COUNT 32 with 18-bit contexts,synthesis,,,,,,,,sizing.rst
synth-sizing,TAG_COUNT 32/16/13 with 84-bit contexts,synthesis,,,,,,,,sizing.rst
place-56,TAG_COUNT 32 with 18-bit contexts,global route (failed),placement,0.004,0.00,,65765,,6291456,global_route.rst
cts-56,TAG_COUNT 32 with 18-bit contexts,clock tree,clock tree,0.025,0.00,0.101,,,6291456,global_route.rst
A,TAG_COUNT 13,global route (failed),placement,-0.242,-2.52,,41363,,5798205,global_route.rst
B,TAG_COUNT 13,global route (failed),placement,-0.211,-9.10,,28262,,5798205,global_route.rst
C,TAG_COUNT 13,global route (failed),placement,0.122,0.00,,58005,,5798205,global_route.rst
D,TAG_COUNT 13,global route (failed),placement,0.102,0.00,,69419,,5798205,global_route.rst
E,TAG_COUNT 13,global route (failed),placement,0.022,0.00,,34014,,5798205,global_route.rst
F,TAG_COUNT 13,global route (failed),placement,0.218,0.00,,6391,,5798205,global_route.rst
G,TAG_COUNT 13,global route (failed),placement,0.191,0.00,,22905,,5798205,global_route.rst
H,TAG_COUNT 13,global route (failed),placement,0.218,0.00,,6922,,5798205,global_route.rst
I,TAG_COUNT 13,global route (failed),placement,,,,35449,,5798205,global_route.rst
H-cts,TAG_COUNT 13,clock tree,clock tree,-0.139,-0.18,0.100,,,5798205,global_route.rst
J,TAG_COUNT 13 with the round-robin fix,global route,clock tree,-0.873,-37.27,0.105,3794,,5885353,global_route.rst
synth-sizing-2,TAG_COUNT 13/11/10 with the round-robin fix,synthesis,,,,,,,,sizing.rst
K,TAG_COUNT 10 (CI run of the committed flow),placement,placement,0.128,0.00,,,,5752995,global_route.rst
K-cts,TAG_COUNT 10 (CI run of the committed flow),clock tree,clock tree,-0.075,-0.08,0.053,,,5752995,global_route.rst
K-grt,TAG_COUNT 10 (CI run of the committed flow),global route,clock tree,-0.075,-0.08,0.053,6480,,5752995,global_route.rst
equivalence-10,TAG_COUNT 10,equivalence (inconclusive),,,,,,,,equivalence.rst
L,TAG_COUNT 10,clock tree,clock tree,-0.793,-8.86,0.077,254,,5752995,global_route.rst
M,TAG_COUNT 10,global route,global route,,,,1951,,5752995,global_route.rst
N,TAG_COUNT 10,global route,global route,,,,464,,5752995,global_route.rst
N2-cts,TAG_COUNT 10,clock tree,clock tree,-0.135,-1.35,0.083,,,5752995,global_route.rst
N2,TAG_COUNT 10,detailed route,global route,-1.004,-46.2,,1176,2,5752995,global_route.rst
P,TAG_COUNT 10,GDS and whole sign-off,sign-off extraction,-1.762,-904.8,-1.619,1246,0,5752995,signoff.rst
X,TAG_COUNT 10,detailed route and sign-off slack (trial of the scan_clk feed tree on 7 threads),sign-off extraction,-2.183,-1286,-0.037,813,1,5752995,signoff.rst
Q,TAG_COUNT 10,GDS and whole sign-off,sign-off extraction,-2.183,-1286,-0.037,813,1,5752995,signoff.rst
synth-sizing-3,TAG_COUNT 8/10/32 of the final RTL (251ae53),synthesis,,,,,,,,sizing.rst
R,TAG_COUNT 10,detailed route and sign-off slack,sign-off extraction,-1.474,-76.97,0.062,610,0,5752995,closure.rst
R-ECO,TAG_COUNT 10,routed ECO of run R and sign-off slack,sign-off extraction,-0.669,-33.89,0.063,610,0,5752995,closure.rst
S,TAG_COUNT 10 with the crossbar pipeline,global route (failed on congestion),,,,,5171,,5752995,crossbar_pipeline.rst
U,TAG_COUNT 10 with the crossbar pipeline seeded by column,global route (failed on congestion),,,,,1280,,5752995,crossbar_pipeline.rst
T,TAG_COUNT 10,detailed route (stopped at about 1200 violations),,,,,469,1213,5752995,closure.rst
V,TAG_COUNT 10,GDS and sign-off slack,sign-off extraction,-0.575,-66.41,-0.060,1180,0,5752995,closure.rst
W,TAG_COUNT 10,GDS (ECO with a shift pass; the tree of run V),sign-off extraction,-0.573,-66.69,0.076,1180,0,5752995,closure.rst
Y,TAG_COUNT 10 (release 1.0 at aed539e),GDS and whole sign-off from a clean checkout,sign-off extraction,-0.573,-66.69,0.076,1180,0,5752995,release.rst
Z,TAG_COUNT 10,routed ECO (scan input cells at their pins; repair settings not in force),router's extraction with capacitance x 1.12,-0.194,-29.25,0.101,918,0,5752995,closure.rst
AA,TAG_COUNT 10,detailed route (repair settings in force; ECO stopped),sign-off extraction before the ECO,-0.597,-26.98,-0.023,504,0,5752995,closure.rst
AC,TAG_COUNT 10,detailed route (repair setup margin 0.5 ns),router's extraction with capacitance x 1.12,-2.012,-585.96,0.091,1428,0,5752995,closure.rst
AD,TAG_COUNT 10,detailed route stopped (repair setup margin 0.25 ns),global-route estimate,0.004,0.00,,1409,,5752995,closure.rst
AE,TAG_COUNT 10,global route (buf_8 PHY clock buffers without the margin; stopped),,,,,1686,,5752995,closure.rst
AF,TAG_COUNT 10 (release 2.0 at 17b1b6c),GDS and whole sign-off from a clean checkout,sign-off extraction,-0.440,-38.37,0.071,591,0,5752995,release.rst
AG,TAG_COUNT 10 (release 2.1 layout at 8f0bbe7),GDS and whole sign-off from a clean checkout,sign-off extraction,-0.305,-12.76,0.089,774,0,5752995,closure.rst
AG1,TAG_COUNT 10 (run AG's routed database),routed ECO gen2 pass trial with area_per_period 40 (stopped after four rounds),ECO extraction,-0.569,-56.13,0.109,774,,5752995,closure.rst
AH,TAG_COUNT 10 (flow of 1ca9cca on run AG's netlist; ECO still read the output exception),GDS and sign-off slack,sign-off extraction,-0.347,-18.16,0.080,851,0,5752995,closure.rst
AI,TAG_COUNT 10 (run AH with the bank arbiters fenced in their pin channels; 7 threads),GDS and sign-off slack,sign-off extraction,-0.599,-16.19,0.062,4764,0,5752995,closure.rst
AJ,TAG_COUNT 10 (release 2.2 layout at 9d3bbb7),GDS and whole sign-off from a clean checkout,sign-off extraction,-0.347,-18.16,0.080,851,0,5752995,release.rst
AK,TAG_COUNT 10 (run AJ's flow with late long nets on Metal4 to TopMetal1: 1999 nets),global route,global-route estimate (stage report),-1.023,,,691,,5752995,closure.rst
AL,TAG_COUNT 10 (late long nets on Metal5 to TopMetal1: 1999 nets under 0.2 ns over 200 um),detailed route (no ECO),router's extraction with capacitance x 1.12,-2.407,-822.92,,730,34,5752995,closure.rst
AM,TAG_COUNT 10 (late long nets on Metal5 to TopMetal1: 3777 nets under 0.5 ns over 150 um),global route,global-route estimate (stage report),-0.894,,,2052,,5752995,closure.rst
AN,TAG_COUNT 10 (release 2.3 layout at 7559ee3; late long nets on Metal5 to TopMetal1: 685 nets under 0 ns over 300 um),GDS and whole sign-off from a clean checkout,sign-off extraction,-0.262,-12.05,0.085,956,0,5752995,release.rst
AO,TAG_COUNT 10 (run AN with the late core clock branches sized up at global route),detailed route (no ECO),router's extraction with capacitance x 1.12,-0.717,-84.85,,702,0,5752995,closure.rst
AP,TAG_COUNT 10 (run AO with the scan feed aim 0.22 ns below the core mean),detailed route (no ECO),router's extraction with capacitance x 1.12,-1.605,-320.63,,675,0,5752995,closure.rst
AQ,TAG_COUNT 10 (release 2.4 layout at 53d184c; run AN's flow with the routed ECO's close-reachable phase left out),GDS and whole sign-off from a clean checkout,sign-off extraction,-0.198,-10.8,0.082,956,0,5752995,release.rst
AR,TAG_COUNT 10 (bank requests decoded into the write-buffer heads; not on main),global route (stopped: GRT-0116),global-route estimate (stage report),-0.011,,,7998,,5752995,closure.rst
AS,TAG_COUNT 10 (run AQ with sink clusters bounded to 60 um),routed ECO gen2 pass (stopped),router's extraction with capacitance x 1.12,-1.346,-370.41,,904,,5752995,closure.rst
AT,TAG_COUNT 10 (the mended port logic with replay reading three words ahead; not kept),detailed route (stopped at 3206 violations after 60 min),global-route estimate (stage report),-1.736,,0.049,4633,3206,5752995,closure.rst
AU,TAG_COUNT 9 (run AT's RTL),first global route (stopped),none,,,,2959,,5752995,closure.rst
AV,TAG_COUNT 10 (run AT with the 700 long nets of the worst paths on Metal5 and TopMetal1),first global route (stopped),none,,,,3111,,5752995,closure.rst
AW,TAG_COUNT 10 (run AT with replay reading two words ahead),global route,global-route estimate (stage report),-0.635,,0.056,968,,5752995,closure.rst
AX,TAG_COUNT 10 (release 3.0 layout at 389fad1; the mended port logic with replay reading two words ahead),routed ECO; GDS and whole sign-off (SIGNOFF FAIL: clocks),sign-off extraction (whole sign-off),0.074,0,0.091,854,0,5752995,release.rst
AY,TAG_COUNT 10 (run AX with a clock leaf of their own for three read-return registers after the routed ECO),routed ECO with the clock leaf step (sign-off parasitics; clocks; slack and electrical only),sign-off extraction (parasitics and slack checks),0.074,0,0.091,854,0,5752995,closure.rst
AZ,TAG_COUNT 10 (the mended link handshakes and the PHY transmit registers on the synchronized lclk reset; placement density 0.68),detailed route (stopped at 126 to 152 violations after 90 minutes),global-route estimate (stage report),-0.974,,0.024,1185,,5752995,closure.rst
BA,TAG_COUNT 10 (release 3.1 layout at e70b12e; run AZ's RTL at placement density 0.66),routed ECO with the clock leaf step; GDS and whole sign-off (SIGNOFF OPEN: slack),sign-off extraction (whole sign-off),-0.130,-3.295,0.084,1038,0,5752995,release.rst
BB,TAG_COUNT 10 (the answer counted from the 24th dword; placement density 0.66),detailed route (stopped at 932 violations after 37 minutes),global-route estimate (stage report),-1.080,,0.102,692,,5752995,closure.rst
BC,TAG_COUNT 10 (run BB's RTL at placement density 0.64),routed ECO gen2 pass (stopped),flow extraction (routed ECO),-0.499,-26.076,0.104,1986,0,5752995,closure.rst
BD,TAG_COUNT 10 (run BB with a partial blockage over each corridor's upper end),placement (stopped),,,,,,,5752995,closure.rst
BE,TAG_COUNT 10 (release 3.2 layout at d57de78; run BB with repair aimed at 1.0 ns of slew),routed ECO with the clock leaf step; GDS and whole sign-off (SIGNOFF FAIL: slack),sign-off extraction (whole sign-off),-0.321,-0.590,0.093,1157,0,5752995,release.rst
BF,TAG_COUNT 10 (run BB's RTL at density 0.65 with repair aimed at 1.0 ns of slew),global route (failed),,,,,,,5752995,closure.rst
BG,TAG_COUNT 10 (run BC with the routed ECO's slew margin at 60%),routed ECO gen2 pass (stopped),flow extraction (routed ECO),-0.499,-26.076,0.104,1986,0,5752995,closure.rst
BH,TAG_COUNT 10 (run BE's routed database with the clock leaf step ahead of the routed ECO),routed ECO gen2 pass (stopped in the late-net step after rounds 4 and 5 were undone),flow extraction (routed ECO),-0.083,-2.707,0.107,1157,0,5752995,closure.rst
BI,TAG_COUNT 10 (run BH with no routed ECO rounds beyond three),routed ECO and GDS; whole sign-off killed in DRC and LVS (slack OPEN),sign-off extraction (whole sign-off),-0.058,-0.299,,1157,0,5752995,closure.rst
BJ,TAG_COUNT 10 (run BI's clock leaf database with the port tree and scan feed step ahead of the gen2 pass; leaves of up to 22 registers),routed ECO and GDS; whole sign-off stopped after slack and electrical (electrical FAIL: fanout),sign-off extraction (whole sign-off),-0.072,-0.360,,1157,0,5752995,closure.rst
BK,TAG_COUNT 10 (release 3.3 layout at b540662; run BI's gen2 database with the port step at leaves of at most 8 and the hold and shift passes after it),routed ECO and GDS; whole sign-off (SIGNOFF OPEN: slack),sign-off extraction (whole sign-off),-0.058,-0.295,0.077,1157,0,5752995,release.rst
