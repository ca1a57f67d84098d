# Release 1.4 layout as released (build/r14/layout/6_final of the clean run of
# commit 5a733bd); the GDS digest leaves out the dates of the stream
def      7e58024fdf4cc4fac62ad26fc9cb23452c9952598c3d4480817588670f8ebcad
netlist  936ad5cfbad6cfdf244d44df6751eb72a58389e83042caeb636b72368c2e2941
gds      0c635d2e198ec97b973d28880b326b0eca32fde9541bb1749afb6d98ca937c61
