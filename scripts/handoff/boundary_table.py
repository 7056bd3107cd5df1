#!/usr/bin/env python3
"""Port slack table of the integration notes, from make handoff's work files.

Usage: python3 scripts/handoff/boundary_table.py build/handoff/work
Prints the reStructuredText table of the section Timing at the boundary:
worst flat and model slack by port group, and the range of the difference.
"""
import os
import sys

import csv

def load(f):
    d={}
    for r in csv.reader(open(f),delimiter='\t'):
        if r[0]=='port' and r[3]!='-' and r[4]!='-': d[r[1]]=(r[2],float(r[3]),float(r[4]))
    return d
groups=[("``stub_*``",lambda n,d:n.startswith('stub_')),("``seed_*``",lambda n,d:n.startswith('seed_')),
("``rst_n``, ``rst_csr_n``",lambda n,d:n in('rst_n','rst_csr_n')),("``scan_in``",lambda n,d:n.startswith('scan_in')),
("``csr_*`` inputs",lambda n,d:n.startswith('csr_') and d=='input'),("``track_*``",lambda n,d:n.startswith('track_')),
("``clk_csr_phase``",lambda n,d:n=='clk_csr_phase'),("``scan_out``",lambda n,d:n.startswith('scan_out')),
("``csr_*`` outputs",lambda n,d:n.startswith('csr_') and d=='output')]
work = sys.argv[1]
data = {c: (load(os.path.join(work, f'func_{c}.tsv')), load(os.path.join(work, f'wrapper_{c}.tsv'))) for c in ('ss', 'ff')}
def rng(v):
    f=lambda x:f"{x:+.1f}"
    lo,hi=f(min(v)),f(max(v))
    return lo if lo==hi else f"{lo} to {hi}"
rows=[]
for g,pred in groups:
    for k,check in ((1,'setup'),(2,'hold')):
        cells=[g,check]
        for c in ('ss','ff'):
            flat,model=data[c]
            names=[n for n in flat if pred(n,flat[n][0]) and n in model]
            if not names:
                sys.exit(f'boundary_table: no timed port in {g} at {c}')
            cells+=[f"{min(flat[n][k] for n in names):.1f}",f"{min(model[n][k] for n in names):.1f}",rng([model[n][k]-flat[n][k] for n in names])]
        rows.append(cells)
hdr=["ports","check","SS flat","SS model","SS difference","FF flat","FF model","FF difference"]
w=[max(len(hdr[i]),max(len(r[i]) for r in rows)) for i in range(8)]
sep=" ".join("="*x for x in w)
print(sep); print(" ".join(h.ljust(w[i]) for i,h in enumerate(hdr)).rstrip()); print(sep)
for r in rows: print(" ".join(c.ljust(w[i]) for i,c in enumerate(r)).rstrip())
print(sep)
