# Release 1.1's final layout, which release 1.2 starts from: the SHA-256 of its DEF from a fresh build of the
# release commit a723a3d (run 14, make signoff SIGNOFF_FLAGS=--release in a new clone, build folder empty), equal
# to that of a second fresh clone of a723a3d built by make eco-gds with its build folder empty (run 15). The
# GDS is not compared, since its writer stamps the time. The versions are those of every tool that the base and
# the ECO's timing read, as each prints its own; those of the three flow tools stand in tools/base_versions.txt.
def_sha256 b3f4343c3b34f3c21cafd491d484017c123a912da8c2a5270911ca5f168406a5
signoff signoff 1.6d
openroad 26Q2
klayout KLayout 0.30.8
