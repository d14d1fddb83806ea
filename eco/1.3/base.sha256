# Release 1.2 (commit 8bc10e5, clean build of run 023): written by scripts/layout_digest.py write
ktex_top.def 0e86b2e9e5cb0a6ba0192c3e210a3e5d92226d5eccf37f0b841d5d777ec4509e
ktex_top.gds a9d3b58caea65718ebfc8ad49e5af5e4247e65aa200dba2d300970c32488d747
ktex_lane.def d14b6353b0c20145a12378b3df1a29c50b0be89d5786a298c9b2851cf675e96e
ktex_lane.gds 5e39bf48323ecf71d2edfe41fa907441a9599e7967a4882daac5ff6810836cc5
ktex_cmap.def a76bd55447eb2150bcf378fa8850184415e77c86ff26e2a5d33f5c7f464f5589
ktex_cmap.gds 240cb1c07216c174726e6f3e74db1ad19013f371c3e61f3fff978a70cf922b3d
