# Release 1.0's final layout, which release 1.1 starts from: the SHA-256 of its DEF from a fresh build of the
# release commit 0b6280e (make final gds in a new clone, build folder empty, on 2026-12-23), equal to that of a
# fresh clone of 9ac4956 built elsewhere with make signoff SIGNOFF_FLAGS=--release. The GDS is not compared,
# since its writer stamps the time. The versions are those of every tool that the base and the ECO's timing
# read, as each prints its own; those of the three flow tools stand in tools/base_versions.txt.
def_sha256 e33d6ba8e8ec9267d7b9699b1894936fea8420b7934d62ffa6f3d42416f7d0c0
signoff signoff 1.6d
openroad 26Q2
klayout KLayout 0.30.8
