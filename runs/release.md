# Release run from a clean checkout

`make release CORES=15` ran in a clean clone of main (`git clone`, a fresh
`build/` linked to an empty folder, an empty HOME, `env -i` with only PATH,
FLOW_HOME, PDK_ROOT and PYTHON_EXE set) on a machine of 15 cores that ran
only CI beside it for its first 20 minutes.

## Start

The clone was of 8cbd326. The engine built in 27 s, and the stock flow
rebuilt the frozen start at 870 ps in 4080 s: synthesis 150 s, floorplan
80 s, placement 378 s, clock tree and its repair 1271 s, global route with
its repair 20 minutes and detailed route 14 minutes (2063 s for the route
stage), finish 137 s. Its `6_final.odb` has the digest that the manifest
records, so the start reproduced bit for bit.

The manifest check still failed: the digest of the resolved flow settings
named the checkout's own path, so a checkout in another folder could never
match it. 194d981 leaves that path out of the manifest's digest (the
stage keys that `scripts/flow.sh` resumes by still name it) and writes the
manifest line again from the same inputs. The clone was brought to 194d981
with `git pull`, and `make release` resumed: the engine stage was kept,
since no tool file changed, the flow resumed with nothing to redo in 16 s,
and the check passed.

```
start database identical
manifest: the start matches tests/cases/tile/manifest.txt
```
