Hand-written netlists for `flow/netlist_same.py`. `golden.json` differs from
`shipped.json` only in the set or reset kind of one strap flip-flop, and
`bad.json` also in the INIT of a LUT.
