Threshold voltages in synthesis
===============================

The partition was synthesized at 40 entries with three sets of threshold
voltages, at medium effort, on the RTL of its first working state. The choice
stands for both levels.

===============  ============  ===========  ==========  =====  =====  =====
Flavours         Estimate      Report WNS   Cells       RVT    LVT    SLVT
===============  ============  ===========  ==========  =====  =====  =====
RVT              missed by 30  -102.2       27,928      100%   0%     0%
RVT, LVT         met, +3       -37.5        28,430      89%    12%    0%
RVT, LVT, SLVT   met, +3       -116.4       27,970      85%    10%    5%
===============  ============  ===========  ==========  =====  =====  =====

RVT alone misses the estimate on the outputs of the response registers. LVT
closes it with an eighth of the cells, and SLVT adds nothing that the estimate
shows, while its report WNS is the worst of the three. Synthesis therefore
uses RVT and LVT. The layout may still use SLVT in repair: the first placement
of the partition came out at 3.1% SLVT, well under the limit of 35%.

Effort ``high`` at the same settings gave 26,881 cells against 28,430 and met
the estimate with no margin, in 25 s, so the flow synthesizes at high effort.
