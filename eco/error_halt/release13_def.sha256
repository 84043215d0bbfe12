# sha256 of release 1.3's ECO'd DEF (build/eco/confidence_threshold/final/swe_mapper.def), written by sha256sum from run swe_mapper-signoff-8
32dae63e371fe1792383d695e26952eb2896c64af26b653cf1a481ff8bcdeadd
