015 Release 1.1 signed off from a clean checkout
=================================================

A clean checkout of commit 95ab636 on an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` once. It synthesized and laid out release
1.0, built its views, synthesized the patched copy, ran the ECO on release
1.0's final database and built the ECO's views, then signed off both
configurations with sign-off's release bars and ran the project's checks on
both layouts. It took 40 minutes with nothing else on the machine.

Release 1.0's final DEF and the ECO's final DEF and patched synthesis came out
bit for bit equal to the ones of run 014, and the ECO counted the same cones
and made the same changes.

==============================  ==============================  ==============================
item                            release 1.0 (signoff/fbc.toml)  release 1.1
                                                                (signoff/fbc_status_clear.toml)
==============================  ==============================  ==============================
verdict, release bars           SIGNOFF PASS, 29 passed         SIGNOFF PASS, 30 passed
frozen                          not applicable                  pass, 8 removed and 6 tree
                                                                changes as listed
goals                           6 of 6                          9 of 9 (cells added 94 of 94,
                                                                moved 0, resized 0)
record                          17 of 17                        17 of 17
setup SS, hold FF               +21.9 ps, +5.8 ps               +21.9 ps, +5.8 ps
cells (synthesis, placed)       59,258, 66,723                  58,812, 66,809
scan flush                      pass, 10,297 flops              pass, 10,303 flops
X after reset                   pass                            pass
clock tables SS and FF          pass                            pass
design figures                  pass                            pass
floorplan and scan check        (CI, on the placed design)      26 of 26 on the final DEF
proof against its RTL           equivalent                      equivalent, patched RTL
==============================  ==============================  ==============================

The sign-off lines are in runs/015-release.txt and the own checks' in
runs/015-own-checks.txt. The ECO's run in it is ``signoff run
signoff/fbc_status_clear.toml --release`` with its own output folder. It left
no miss, so signoff/pending stays empty.

A first clean checkout of commit f5fb730 had run the same ``make signoff``
(without the release bars) while a CI run of the same commit went on beside
it. The machine ran out of memory, and the kernel ended release 1.0's
sign-off run in its equiv check and both of CI's layout runs in their routing
check. The ECO's sign-off in that run gave SIGNOFF PASS with 30 checks passed,
and every own check passed on both layouts. CI now leaves the ECO's layout
sign-off to ``make signoff``, and the run above was made alone.

The synthesis of the patched copy has 446 fewer cells than release 1.0's
(58,812 against 59,258), since the same script takes other choices on the
changed RTL. Only the copied cones of the changed registers come into the
layout, so this does not reach the ECO's database.
