# Block scanner mutant, k-induction
[options]
mode prove
depth 10
timeout 540

[engines]
smtbmc --keep-going yices

[script]
read_slang --top scanner_miter age_pkg.sv age_block_scanner.sv age_block_scanner_mutant.sv scanner_miter.sv
prep -top scanner_miter

# Paths come from run.sh: the RTL folder and the generated mutant.
[files]
age_pkg.sv $SCANNER_RTL/age_pkg.sv
age_block_scanner.sv $SCANNER_RTL/age_block_scanner.sv
age_block_scanner_mutant.sv $SCANNER_MUTANT
scanner_miter.sv $SCANNER_MITER
