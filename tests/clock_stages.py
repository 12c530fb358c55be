#!/usr/bin/env python3
# ==========================================================================
# clock_stages.py
# Clock stage trace summed by kind of stage
# ==========================================================================

import collections
import statistics as st
import sys
import tkinter
tcl=tkinter.Tcl()
regs=[]
for line in open(sys.argv[1]):
    f=tcl.splitlist(line)
    chain=[tcl.splitlist(c) for c in tcl.splitlist(f[3])]
    chain=[(c[0],c[1],c[2],float(c[3]),float(c[4])) for c in chain][::-1]  # root first
    regs.append((f[0],float(f[1]),float(f[2]),chain))
n=len(regs)
late=[r[1] for r in regs]; early=[r[2] for r in regs]
print('registers',n,'late mean %.1f min %.1f max %.1f'%(st.mean(late),min(late),max(late)),'early mean %.1f min %.1f max %.1f'%(st.mean(early),min(early),max(early)),'mid mean %.1f'%((st.mean(late)+st.mean(early))/2))
# per class sums
cls=['root','tree_above','gate','tree_below','balance','leafdrv','leafwire']
sums={c:[0.0,0.0,0] for c in cls}  # late, early, count
depths=collections.Counter()
classcount=collections.Counter()
for name,l,e,chain in regs:
    depths[len(chain)]+=1
    prev_l=prev_e=0.0
    seen_gate=False
    for i,(cell,c,ref,ol,oe) in enumerate(chain):
        k=c
        if c=='tree' or c=='balance':
            pass
        if i==len(chain)-1 and c!='balance':
            k='leafdrv'
        elif c=='gate':
            k='gate'
        elif c=='tree':
            k='tree_below' if seen_gate else 'tree_above'
        if c=='gate': seen_gate=True
        sums[k][0]+=ol-prev_l; sums[k][1]+=oe-prev_e; sums[k][2]+=1
        prev_l,prev_e=ol,oe
    sums['leafwire'][0]+=l-prev_l; sums['leafwire'][1]+=e-prev_e; sums['leafwire'][2]+=1
print('%-12s %8s %8s %8s %8s'%('class','stages','late','early','mid'))
tl=te=0
for c in cls:
    L,E,N=sums[c]
    print('%-12s %8.2f %8.1f %8.1f %8.1f'%(c,N/n,L/n,E/n,(L+E)/2/n)); tl+=L/n; te+=E/n
print('total %.1f %.1f mid %.1f'%(tl,te,(tl+te)/2))
print('depth (cells on path)',sorted(depths.items()), 'mean %.2f'%(sum(k*v for k,v in depths.items())/n))
# balance buffers: registers with balance and their count
bal=collections.Counter(sum(1 for c in chain if c[1]=='balance') for _,_,_,chain in regs)
print('balance buffers per register path',sorted(bal.items()))
gated=collections.Counter(sum(1 for c in chain if c[1]=='gate') for _,_,_,chain in regs)
print('gates per path',sorted(gated.items()))
# depth excluding balance
d2=collections.Counter(sum(1 for c in chain if c[1]!='balance') for _,_,_,chain in regs)
print('depth without balance',sorted(d2.items()),'mean %.2f'%(sum(k*v for k,v in d2.items())/n))
# arrival at key points: root out, first trunk out
import statistics
def at(idx):
    return statistics.mean(r[3][idx][3] for r in regs), statistics.mean(r[3][idx][4] for r in regs)
for i in range(3):
    print('stage',i,regs[0][3][i][0],'late %.1f early %.1f'%at(i))
# balance delay per register path: late and early
bl=[];be=[]
for name,l,e,chain in regs:
    prev=(0,0); s=[0,0]
    for cell,c,ref,ol,oe in chain:
        if c=='balance': s[0]+=ol-prev[0]; s[1]+=oe-prev[1]
        prev=(ol,oe)
    bl.append(s[0]); be.append(s[1])
print('balance delay mean late %.1f early %.1f mid %.1f; on paths with balance: %d regs, mean late %.1f'%(st.mean(bl),st.mean(be),(st.mean(bl)+st.mean(be))/2,sum(1 for x in bl if x>0),st.mean([x for x in bl if x>0])))
print('late without balance: mean %.1f min %.1f max %.1f'%(st.mean([r[1]-b for r,b in zip(regs,bl)]),min(r[1]-b for r,b in zip(regs,bl)),max(r[1]-b for r,b in zip(regs,bl))))
print('mid without balance: %.1f'%st.mean([(r[1]-b+r[2]-c)/2 for r,b,c in zip(regs,bl,be)]))
