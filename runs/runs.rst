Runs
====

One row for each run that decided something. Times are in ns at the slow corner in functional mode
unless the column says otherwise; hold is the worst of the slow and fast corners as the flow sees them
with nominal extraction; overflow is the global router's, in tracks, before and after its repair; DRC is
the router's own count; area is the standard-cell area in um2 without fill. Each run has a record beside
this table.

=======  =======  ===============  ======  ===  ======  ========  ===  =======  ==============================
run      commit   stage reached    WNS     TNS  hold    overflow  DRC  area     decided
=======  =======  ===============  ======  ===  ======  ========  ===  =======  ==============================
syn-1    9f85f87  synthesis        --      --   --      --        --   --       NUM_CONTEXTS = 8 (45,160 cells
                                                                                against 52,357 at 16)
run-1    41399a6  sign-off         0.992   0    0.055   12 / 7    0    955,135  scan stitch fix, feed points;
                                                                                bench mid-edit
run-2    0bd6b1f  partial          0.996   0    -0.012  --        0    --       ECO in both modes with the
                  sign-off                      shift                           hold margin
run-3    9997fac  sign-off         1.063   0    0.113   6 / 3     0    965,310  see its record
run-4    c459506  sign-off, PASS   0.914   0    0.121   7 / 4     0    968,180  capture registers far from
                                                                                the key store (run-5)
run-5    01e4660  sign-off, PASS   0.957   0    0.130   5 / 3     0    965,330  capture fences and gated ring
                                                                                capture; see its record
run-6    dfba25f  sign-off, PASS   0.957   0    0.130   5 / 3     0    965,330  fill at the minimum distance
                  (run-5 layout)                                                (density 33.7 to 47.0 %)
run-7    aab9fc7  sign-off, PASS   1.180   0    0.115   3 / 1     0    973,175  1.5:1 die, flush hold, two-pass
                  (empty build)                                                 fill; density passes
release  e58661e  sign-off and     1.180   0    0.115   3 / 1     0    973,175  release 1.0 (tag v1.0); equal
1.0               release, PASS                                                 to run-7 in every figure
run-8    9af16c1  trial builds     0.885   0    0.076   0 / 0     0    990,062  spare count floor, spare flop
         to                                                                     resets, revision wiring made
         b5487ae                                                                regular, obstructions; record
run-9    781ebe6  sign-off PASS,   0.885   0    0.076   0 / 0     0    990,062  Metal2 window at 24.754 %:
                  density FAIL                                                  a third fill pass
run-10   93ee746  sign-off, PASS   0.885   0    0.076   0 / 0     0    990,062  release 1.1 signed off; run-9's
                  (empty build)                                                 layout with the third fill pass
release  fdef796  sign-off and     0.885   0    0.076   0 / 0     0    990,062  release 1.1 (tag v1.1); equal
1.1               release, PASS                                                 to run-10 in every figure
run-11   3bdb0e8  metal revision   0.885   0    0.076   0 / 0     0    990,062  metal revision 1 on run-10's
                  1 sign-off,                                                   build: 17 spares, masks Via1 to
                  PASS                                                          Metal3, slack as release 1.1
release  f2f95ed  sign-off and     0.885   0    0.076   0 / 0     0    990,062  release 1.2 (tag v1.2): release
1.2               release, both                                                 1.1 and metal revision 1 from
                  PASS                                                          one clone; equal to run-10, -11
run-12   f2390b4  sign-off at      0.102   0    0.073   52 / 2    0    981,318  first build at 7.143 ns; 140 MHz
                  both periods,                                                 met (0.1195) on u_buf1_b's late
                  bench fault                                                   SRAM tap; reset_core bench fault
                  at 140                                                        at 7.143 ns
run-13   d819449  sign-off at      0.206   0    0.033   52 / 2    0    976,289  measured SRAM tap search, lead
                  both periods                                                  0.55 ns: 140 MHz slack 0.229;
                  (--record)                                                    rxe_140 OPEN on the bench fault
release  5a951f4  release run:     0.206   0    0.033   52 / 2    0    976,289  release 2.0 (tag v2.0): rxe PASS
2.0               rxe PASS,                                                     with --release, rxe_140 OPEN on
                  rxe_140 OPEN                                                  the bench fault; equal to run-13
release  1f7c730  release run:     0.206   0    0.033   52 / 2    0    976,289  release 2.0.1 (tag v2.0.1): both
2.0.1             rxe PASS,                                                     configurations PASS with
                  rxe_140 PASS                                                  --release on run-13's layout,
                                                                                corrected bench; equal to run-13
run-14   b68dc38  sign-off at      0.299   0    0.084   3 / 2     0    978,979  SRAM lead over each capture
                  both periods;                                                 register, chains end on reset
                  spare reach                                                   flops: 140 MHz slack 0.337;
                  FAIL                                                          a tree buffer 165.7 um from
                                                                                every spare cluster
run-15   b7be782  stopped at the   --      --   --      --        --   --       designed lead 0.70 ns: the tap
                  tree stage                                                    search missed four banks by
                                                                                0.05 to 0.22 ns; back to 0.65
run-16   5d25059  sign-off at      0.315   0    0.074   4 / 1     0    977,263  release 2.1's layout: run-14
                  both periods                                                  with the tree buffer moved
                  (--record)                                                    within the spares' reach
release  0156750  release run:     0.315   0    0.074   4 / 1     0    977,263  release 2.1 (tag v2.1): both
2.1               rxe PASS,                                                     configurations PASS with
                  rxe_140 PASS                                                  --release; equal to run-16
run-17   953bef5  own checks       0.247   0    0.055   18 / 11   0    989,191  key store port without reset;
                  (stopped)                                                     tree-stage lead 0.566 on
                                                                                u_buf0_b; superseded by the
                                                                                clock-gated key
run-18   8cb8208  sign-off at      0.262   0    0.066   5 / 2     0    980,839  release 2.2's layout: the key
                  both periods                                                  store port of run-17 with the
                  (--record)                                                    held key clock-gated
release  7a72f9e  release run:     0.262   0    0.066   5 / 2     0    980,839  release 2.2 (tag v2.2): both
2.2               rxe PASS,                                                     configurations PASS with
                  rxe_140 PASS                                                  --release; equal to run-18
=======  =======  ===============  ======  ===  ======  ========  ===  =======  ==============================
