# expect: SLVT cells
# Move every RVT cell to its SLVT twin
/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /
