#!/usr/bin/env python3
"""Largest and median resistance from a net's driver to its sinks in a SPEF: python3 rpath.py FILE.spef NET_ID (for example *23693)."""
import sys, heapq
spef, netid = sys.argv[1], sys.argv[2]
lines = []; f = False
for line in open(spef):
    if line.startswith("*D_NET ") and line.split()[1] == netid: f = True
    if f:
        lines.append(line.split())
        if line.startswith("*END"): break
if not lines:
    sys.exit(f"rpath.py: no net {netid} in {spef}")
sec = None; conn = []; res = []
for t in lines:
    if not t: continue
    if t[0] in ("*CONN", "*CAP", "*RES"): sec = t[0]; continue
    if sec == "*CONN" and t[0] in ("*I", "*P"): conn.append((t[1], t[2]))
    if sec == "*RES" and len(t) >= 4: res.append((t[1], t[2], float(t[3])))
adj = {}
for a, b, r in res:
    adj.setdefault(a, []).append((b, r)); adj.setdefault(b, []).append((a, r))
drivers = [n for n, d in conn if d == "O"]
if len(drivers) != 1:
    sys.exit(f"rpath.py: {len(drivers)} drivers on {netid}")
driver = drivers[0]
dist = {driver: 0.0}; q = [(0.0, driver)]
while q:
    d, n = heapq.heappop(q)
    if d > dist.get(n, 1e18): continue
    for m, r in adj.get(n, []):
        if d + r < dist.get(m, 1e18): dist[m] = d + r; heapq.heappush(q, (d + r, m))
sinks = sorted(((dist.get(n, -1), n) for n, d in conn if d == "I"), reverse=True)
print("driver", driver, "sinks", len(sinks), "max R to a sink", round(sinks[0][0], 1), "median", round(sinks[len(sinks)//2][0], 1))
for d, n in sinks[:5]: print("  ", round(d, 1), n)
