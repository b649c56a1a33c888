s/_ASAP7_75t_R\([ ;]\)/_ASAP7_75t_SL\1/g
