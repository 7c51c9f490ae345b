# vychegda-str reference model
