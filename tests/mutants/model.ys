# ---------------------------------------------------------------------------
# model.ys : formal model of a miter, written as AIGER
# ---------------------------------------------------------------------------

hierarchy -smtcheck
async2sync
chformal -assume -early
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check -assert
setundef -undriven -anyseq
opt -fast
flatten
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit -no-startoffset miter.aig
