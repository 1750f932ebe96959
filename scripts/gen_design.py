#!/usr/bin/env python3
import json, glob, re
rtl = sorted(glob.glob('rtl/*.sv'))
mods = {}
for f in rtl:
    s = open(f).read()
    mods[re.search(r'^\s*module\s+(\w+)', s, re.M).group(1)] = (f, s)
def deps(top, seen):
    if top in seen: return
    seen.add(top)
    for name in mods:
        if name != top and re.search(r'\b%s\b\s*(#\s*\(|\w+\s*\()' % name, mods[top][1]):
            deps(name, seen)
tile = set(); deps('tcu_tile', tile)
tile_files = [mods[m][0] for m in sorted(tile, key=lambda m: mods[m][0])]
rest = [f for f in rtl if f not in tile_files]
tb = ['tb/tcu_texture_model.sv', 'tb/tcu_ring_master.sv', 'tb/tcu_tb.sv']
runs = ["+test=workload", "+test=slots", "+test=slots +seed=2", "+test=credits",
        "+test=matrix", "+test=matrix +seed=2", "+test=resets", "+test=resets +seed=2",
        "+test=framing", "+test=random +seed=1", "+test=random +seed=2", "+test=pairs"]
top = {
  "top": "tcu_top", "files": rtl, "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
             {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": False},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": False}],
  "bench": {"top": "tcu_tb", "files": ["macros/fakeram7_64x256.sv"] + tb, "inc": [],
            "data": ["tests/cases"], "seconds": 40, "plusargs": runs},
  "spec": "doc/plan.rst", "model": "model/tcu_model.py", "macros": ["fakeram7_64x256", "tcu_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/tcu_top.func.sdc"]},
  "goal": {"figure": "bench_beats_per_kcycle", "claimed": None},
  "lineage": {"kind": "own", "documents": []}}
tilej = dict(top)
tilej.update({"top": "tcu_tile", "files": tile_files,
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": True}, "macros": [],
  "bench": {"top": "tcu_tb", "files": rest + ["macros/fakeram7_64x256.sv"] + tb, "inc": [],
            "data": ["tests/cases"], "seconds": 40, "instance": "dut.g_tile[0].u_tile", "plusargs": runs},
  "flow": {"config": "Makefile", "sdc": ["constraints/tcu_tile.func.sdc"]}})
del tilej["more_resets"]
json.dump(top, open('design.json', 'w'), indent=1); open('design.json','a').write('\n')
json.dump(tilej, open('designs/tcu_tile.json', 'w'), indent=1); open('designs/tcu_tile.json','a').write('\n')
