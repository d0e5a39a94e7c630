# Supply straps of the top grid, shared by the grid and the pin placement:
# layer {width spacing pitch offset}, offsets from the core origin. Each layer
# alternates VDD and VSS every half pitch.
array set ::straps {
  M5 {0.12 0.072 5.4 0.300}
  M6 {0.288 0.096 5.4 0.513}
  M7 {0.544 4.856 10.8 1.35}
  M8 {1.6 3.8 10.8 1.35}
  M9 {1.6 3.8 10.8 1.35}
}
