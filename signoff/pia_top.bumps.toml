# written by flow/pia_top/bumps.tcl from the top's power grid, not edited by hand
[power]
sources.VDD = [
  ["M9", 937.432, 28.265],
  ["M9", 937.432, 30.265],
  ["M9", 937.432, 32.265],
  ["M9", 937.432, 34.265],
  ["M9", 937.432, 36.265],
  ["M9", 937.432, 38.265],
  ["M9", 937.432, 40.265],
  ["M9", 937.432, 42.265],
  ["M9", 937.432, 44.265],
  ["M9", 937.432, 78.265],
  ["M9", 937.432, 80.265],
  ["M9", 937.432, 82.265],
  ["M9", 937.432, 84.265],
  ["M9", 937.432, 86.265],
  ["M9", 937.432, 88.265],
  ["M9", 937.432, 90.265],
  ["M9", 937.432, 92.265],
  ["M9", 937.432, 94.265],
  ["M9", 937.432, 128.265],
  ["M9", 937.432, 130.265],
  ["M9", 937.432, 132.265],
  ["M9", 937.432, 134.265],
  ["M9", 937.432, 136.265],
  ["M9", 937.432, 138.265],
  ["M9", 937.432, 140.265],
  ["M9", 937.432, 142.265],
  ["M9", 937.432, 144.265],
  ["M9", 887.432, 28.265],
  ["M9", 887.432, 30.265],
  ["M9", 887.432, 32.265],
  ["M9", 887.432, 34.265],
  ["M9", 887.432, 36.265],
  ["M9", 887.432, 38.265],
  ["M9", 887.432, 40.265],
  ["M9", 887.432, 42.265],
  ["M9", 887.432, 44.265],
  ["M9", 887.432, 78.265],
  ["M9", 887.432, 80.265],
  ["M9", 887.432, 82.265],
  ["M9", 887.432, 84.265],
  ["M9", 887.432, 86.265],
  ["M9", 887.432, 88.265],
  ["M9", 887.432, 90.265],
  ["M9", 887.432, 92.265],
  ["M9", 887.432, 94.265],
  ["M9", 887.432, 128.265],
  ["M9", 887.432, 130.265],
  ["M9", 887.432, 132.265],
  ["M9", 887.432, 134.265],
  ["M9", 887.432, 136.265],
  ["M9", 887.432, 138.265],
  ["M9", 887.432, 140.265],
  ["M9", 887.432, 142.265],
  ["M9", 887.432, 144.265],
  ["M9", 837.432, 28.265],
  ["M9", 837.432, 30.265],
  ["M9", 837.432, 32.265],
  ["M9", 837.432, 34.265],
  ["M9", 837.432, 36.265],
  ["M9", 837.432, 38.265],
  ["M9", 837.432, 40.265],
  ["M9", 837.432, 42.265],
  ["M9", 837.432, 44.265],
  ["M9", 837.432, 78.265],
  ["M9", 837.432, 80.265],
  ["M9", 837.432, 82.265],
  ["M9", 837.432, 84.265],
  ["M9", 837.432, 86.265],
  ["M9", 837.432, 88.265],
  ["M9", 837.432, 90.265],
  ["M9", 837.432, 92.265],
  ["M9", 837.432, 94.265],
  ["M9", 837.432, 128.265],
  ["M9", 837.432, 130.265],
  ["M9", 837.432, 132.265],
  ["M9", 837.432, 134.265],
  ["M9", 837.432, 136.265],
  ["M9", 837.432, 138.265],
  ["M9", 837.432, 140.265],
  ["M9", 837.432, 142.265],
  ["M9", 837.432, 144.265],
  ["M9", 787.432, 28.265],
  ["M9", 787.432, 30.265],
  ["M9", 787.432, 32.265],
  ["M9", 787.432, 34.265],
  ["M9", 787.432, 36.265],
  ["M9", 787.432, 38.265],
  ["M9", 787.432, 40.265],
  ["M9", 787.432, 42.265],
  ["M9", 787.432, 44.265],
  ["M9", 787.432, 78.265],
  ["M9", 787.432, 80.265],
  ["M9", 787.432, 82.265],
  ["M9", 787.432, 84.265],
  ["M9", 787.432, 86.265],
  ["M9", 787.432, 88.265],
  ["M9", 787.432, 90.265],
  ["M9", 787.432, 92.265],
  ["M9", 787.432, 94.265],
  ["M9", 787.432, 128.265],
  ["M9", 787.432, 130.265],
  ["M9", 787.432, 132.265],
  ["M9", 787.432, 134.265],
  ["M9", 787.432, 136.265],
  ["M9", 787.432, 138.265],
  ["M9", 787.432, 140.265],
  ["M9", 787.432, 142.265],
  ["M9", 787.432, 144.265],
  ["M9", 737.432, 28.265],
  ["M9", 737.432, 30.265],
  ["M9", 737.432, 32.265],
  ["M9", 737.432, 34.265],
  ["M9", 737.432, 36.265],
  ["M9", 737.432, 38.265],
  ["M9", 737.432, 40.265],
  ["M9", 737.432, 42.265],
  ["M9", 737.432, 44.265],
  ["M9", 737.432, 78.265],
  ["M9", 737.432, 80.265],
  ["M9", 737.432, 82.265],
  ["M9", 737.432, 84.265],
  ["M9", 737.432, 86.265],
  ["M9", 737.432, 88.265],
  ["M9", 737.432, 90.265],
  ["M9", 737.432, 92.265],
  ["M9", 737.432, 94.265],
  ["M9", 737.432, 128.265],
  ["M9", 737.432, 130.265],
  ["M9", 737.432, 132.265],
  ["M9", 737.432, 134.265],
  ["M9", 737.432, 136.265],
  ["M9", 737.432, 138.265],
  ["M9", 737.432, 140.265],
  ["M9", 737.432, 142.265],
  ["M9", 737.432, 144.265],
  ["M9", 687.432, 28.265],
  ["M9", 687.432, 30.265],
  ["M9", 687.432, 32.265],
  ["M9", 687.432, 34.265],
  ["M9", 687.432, 36.265],
  ["M9", 687.432, 38.265],
  ["M9", 687.432, 40.265],
  ["M9", 687.432, 42.265],
  ["M9", 687.432, 44.265],
  ["M9", 687.432, 78.265],
  ["M9", 687.432, 80.265],
  ["M9", 687.432, 82.265],
  ["M9", 687.432, 84.265],
  ["M9", 687.432, 86.265],
  ["M9", 687.432, 88.265],
  ["M9", 687.432, 90.265],
  ["M9", 687.432, 92.265],
  ["M9", 687.432, 94.265],
  ["M9", 687.432, 128.265],
  ["M9", 687.432, 130.265],
  ["M9", 687.432, 132.265],
  ["M9", 687.432, 134.265],
  ["M9", 687.432, 136.265],
  ["M9", 687.432, 138.265],
  ["M9", 687.432, 140.265],
  ["M9", 687.432, 142.265],
  ["M9", 687.432, 144.265],
  ["M9", 637.432, 28.265],
  ["M9", 637.432, 30.265],
  ["M9", 637.432, 32.265],
  ["M9", 637.432, 34.265],
  ["M9", 637.432, 36.265],
  ["M9", 637.432, 38.265],
  ["M9", 637.432, 40.265],
  ["M9", 637.432, 42.265],
  ["M9", 637.432, 44.265],
  ["M9", 637.432, 78.265],
  ["M9", 637.432, 80.265],
  ["M9", 637.432, 82.265],
  ["M9", 637.432, 84.265],
  ["M9", 637.432, 86.265],
  ["M9", 637.432, 88.265],
  ["M9", 637.432, 90.265],
  ["M9", 637.432, 92.265],
  ["M9", 637.432, 94.265],
  ["M9", 637.432, 128.265],
  ["M9", 637.432, 130.265],
  ["M9", 637.432, 132.265],
  ["M9", 637.432, 134.265],
  ["M9", 637.432, 136.265],
  ["M9", 637.432, 138.265],
  ["M9", 637.432, 140.265],
  ["M9", 637.432, 142.265],
  ["M9", 637.432, 144.265],
  ["M9", 587.432, 28.265],
  ["M9", 587.432, 30.265],
  ["M9", 587.432, 32.265],
  ["M9", 587.432, 34.265],
  ["M9", 587.432, 36.265],
  ["M9", 587.432, 38.265],
  ["M9", 587.432, 40.265],
  ["M9", 587.432, 42.265],
  ["M9", 587.432, 44.265],
  ["M9", 587.432, 78.265],
  ["M9", 587.432, 80.265],
  ["M9", 587.432, 82.265],
  ["M9", 587.432, 84.265],
  ["M9", 587.432, 86.265],
  ["M9", 587.432, 88.265],
  ["M9", 587.432, 90.265],
  ["M9", 587.432, 92.265],
  ["M9", 587.432, 94.265],
  ["M9", 587.432, 128.265],
  ["M9", 587.432, 130.265],
  ["M9", 587.432, 132.265],
  ["M9", 587.432, 134.265],
  ["M9", 587.432, 136.265],
  ["M9", 587.432, 138.265],
  ["M9", 587.432, 140.265],
  ["M9", 587.432, 142.265],
  ["M9", 587.432, 144.265],
  ["M9", 537.432, 28.265],
  ["M9", 537.432, 30.265],
  ["M9", 537.432, 32.265],
  ["M9", 537.432, 34.265],
  ["M9", 537.432, 36.265],
  ["M9", 537.432, 38.265],
  ["M9", 537.432, 40.265],
  ["M9", 537.432, 42.265],
  ["M9", 537.432, 44.265],
  ["M9", 537.432, 78.265],
  ["M9", 537.432, 80.265],
  ["M9", 537.432, 82.265],
  ["M9", 537.432, 84.265],
  ["M9", 537.432, 86.265],
  ["M9", 537.432, 88.265],
  ["M9", 537.432, 90.265],
  ["M9", 537.432, 92.265],
  ["M9", 537.432, 94.265],
  ["M9", 537.432, 128.265],
  ["M9", 537.432, 130.265],
  ["M9", 537.432, 132.265],
  ["M9", 537.432, 134.265],
  ["M9", 537.432, 136.265],
  ["M9", 537.432, 138.265],
  ["M9", 537.432, 140.265],
  ["M9", 537.432, 142.265],
  ["M9", 537.432, 144.265],
  ["M9", 487.432, 28.265],
  ["M9", 487.432, 30.265],
  ["M9", 487.432, 32.265],
  ["M9", 487.432, 34.265],
  ["M9", 487.432, 36.265],
  ["M9", 487.432, 38.265],
  ["M9", 487.432, 40.265],
  ["M9", 487.432, 42.265],
  ["M9", 487.432, 44.265],
  ["M9", 487.432, 78.265],
  ["M9", 487.432, 80.265],
  ["M9", 487.432, 82.265],
  ["M9", 487.432, 84.265],
  ["M9", 487.432, 86.265],
  ["M9", 487.432, 88.265],
  ["M9", 487.432, 90.265],
  ["M9", 487.432, 92.265],
  ["M9", 487.432, 94.265],
  ["M9", 487.432, 128.265],
  ["M9", 487.432, 130.265],
  ["M9", 487.432, 132.265],
  ["M9", 487.432, 134.265],
  ["M9", 487.432, 136.265],
  ["M9", 487.432, 138.265],
  ["M9", 487.432, 140.265],
  ["M9", 487.432, 142.265],
  ["M9", 487.432, 144.265],
  ["M9", 437.432, 28.265],
  ["M9", 437.432, 30.265],
  ["M9", 437.432, 32.265],
  ["M9", 437.432, 34.265],
  ["M9", 437.432, 36.265],
  ["M9", 437.432, 38.265],
  ["M9", 437.432, 40.265],
  ["M9", 437.432, 42.265],
  ["M9", 437.432, 44.265],
  ["M9", 437.432, 78.265],
  ["M9", 437.432, 80.265],
  ["M9", 437.432, 82.265],
  ["M9", 437.432, 84.265],
  ["M9", 437.432, 86.265],
  ["M9", 437.432, 88.265],
  ["M9", 437.432, 90.265],
  ["M9", 437.432, 92.265],
  ["M9", 437.432, 94.265],
  ["M9", 437.432, 128.265],
  ["M9", 437.432, 130.265],
  ["M9", 437.432, 132.265],
  ["M9", 437.432, 134.265],
  ["M9", 437.432, 136.265],
  ["M9", 437.432, 138.265],
  ["M9", 437.432, 140.265],
  ["M9", 437.432, 142.265],
  ["M9", 437.432, 144.265],
  ["M9", 387.432, 28.265],
  ["M9", 387.432, 30.265],
  ["M9", 387.432, 32.265],
  ["M9", 387.432, 34.265],
  ["M9", 387.432, 36.265],
  ["M9", 387.432, 38.265],
  ["M9", 387.432, 40.265],
  ["M9", 387.432, 42.265],
  ["M9", 387.432, 44.265],
  ["M9", 387.432, 78.265],
  ["M9", 387.432, 80.265],
  ["M9", 387.432, 82.265],
  ["M9", 387.432, 84.265],
  ["M9", 387.432, 86.265],
  ["M9", 387.432, 88.265],
  ["M9", 387.432, 90.265],
  ["M9", 387.432, 92.265],
  ["M9", 387.432, 94.265],
  ["M9", 387.432, 128.265],
  ["M9", 387.432, 130.265],
  ["M9", 387.432, 132.265],
  ["M9", 387.432, 134.265],
  ["M9", 387.432, 136.265],
  ["M9", 387.432, 138.265],
  ["M9", 387.432, 140.265],
  ["M9", 387.432, 142.265],
  ["M9", 387.432, 144.265],
  ["M9", 337.432, 28.265],
  ["M9", 337.432, 30.265],
  ["M9", 337.432, 32.265],
  ["M9", 337.432, 34.265],
  ["M9", 337.432, 36.265],
  ["M9", 337.432, 38.265],
  ["M9", 337.432, 40.265],
  ["M9", 337.432, 42.265],
  ["M9", 337.432, 44.265],
  ["M9", 337.432, 78.265],
  ["M9", 337.432, 80.265],
  ["M9", 337.432, 82.265],
  ["M9", 337.432, 84.265],
  ["M9", 337.432, 86.265],
  ["M9", 337.432, 88.265],
  ["M9", 337.432, 90.265],
  ["M9", 337.432, 92.265],
  ["M9", 337.432, 94.265],
  ["M9", 337.432, 128.265],
  ["M9", 337.432, 130.265],
  ["M9", 337.432, 132.265],
  ["M9", 337.432, 134.265],
  ["M9", 337.432, 136.265],
  ["M9", 337.432, 138.265],
  ["M9", 337.432, 140.265],
  ["M9", 337.432, 142.265],
  ["M9", 337.432, 144.265],
  ["M9", 287.432, 28.265],
  ["M9", 287.432, 30.265],
  ["M9", 287.432, 32.265],
  ["M9", 287.432, 34.265],
  ["M9", 287.432, 36.265],
  ["M9", 287.432, 38.265],
  ["M9", 287.432, 40.265],
  ["M9", 287.432, 42.265],
  ["M9", 287.432, 44.265],
  ["M9", 287.432, 78.265],
  ["M9", 287.432, 80.265],
  ["M9", 287.432, 82.265],
  ["M9", 287.432, 84.265],
  ["M9", 287.432, 86.265],
  ["M9", 287.432, 88.265],
  ["M9", 287.432, 90.265],
  ["M9", 287.432, 92.265],
  ["M9", 287.432, 94.265],
  ["M9", 287.432, 128.265],
  ["M9", 287.432, 130.265],
  ["M9", 287.432, 132.265],
  ["M9", 287.432, 134.265],
  ["M9", 287.432, 136.265],
  ["M9", 287.432, 138.265],
  ["M9", 287.432, 140.265],
  ["M9", 287.432, 142.265],
  ["M9", 287.432, 144.265],
  ["M9", 237.432, 28.265],
  ["M9", 237.432, 30.265],
  ["M9", 237.432, 32.265],
  ["M9", 237.432, 34.265],
  ["M9", 237.432, 36.265],
  ["M9", 237.432, 38.265],
  ["M9", 237.432, 40.265],
  ["M9", 237.432, 42.265],
  ["M9", 237.432, 44.265],
  ["M9", 237.432, 78.265],
  ["M9", 237.432, 80.265],
  ["M9", 237.432, 82.265],
  ["M9", 237.432, 84.265],
  ["M9", 237.432, 86.265],
  ["M9", 237.432, 88.265],
  ["M9", 237.432, 90.265],
  ["M9", 237.432, 92.265],
  ["M9", 237.432, 94.265],
  ["M9", 237.432, 128.265],
  ["M9", 237.432, 130.265],
  ["M9", 237.432, 132.265],
  ["M9", 237.432, 134.265],
  ["M9", 237.432, 136.265],
  ["M9", 237.432, 138.265],
  ["M9", 237.432, 140.265],
  ["M9", 237.432, 142.265],
  ["M9", 237.432, 144.265],
  ["M9", 187.432, 28.265],
  ["M9", 187.432, 30.265],
  ["M9", 187.432, 32.265],
  ["M9", 187.432, 34.265],
  ["M9", 187.432, 36.265],
  ["M9", 187.432, 38.265],
  ["M9", 187.432, 40.265],
  ["M9", 187.432, 42.265],
  ["M9", 187.432, 44.265],
  ["M9", 187.432, 78.265],
  ["M9", 187.432, 80.265],
  ["M9", 187.432, 82.265],
  ["M9", 187.432, 84.265],
  ["M9", 187.432, 86.265],
  ["M9", 187.432, 88.265],
  ["M9", 187.432, 90.265],
  ["M9", 187.432, 92.265],
  ["M9", 187.432, 94.265],
  ["M9", 187.432, 128.265],
  ["M9", 187.432, 130.265],
  ["M9", 187.432, 132.265],
  ["M9", 187.432, 134.265],
  ["M9", 187.432, 136.265],
  ["M9", 187.432, 138.265],
  ["M9", 187.432, 140.265],
  ["M9", 187.432, 142.265],
  ["M9", 187.432, 144.265],
  ["M9", 137.432, 28.265],
  ["M9", 137.432, 30.265],
  ["M9", 137.432, 32.265],
  ["M9", 137.432, 34.265],
  ["M9", 137.432, 36.265],
  ["M9", 137.432, 38.265],
  ["M9", 137.432, 40.265],
  ["M9", 137.432, 42.265],
  ["M9", 137.432, 44.265],
  ["M9", 137.432, 78.265],
  ["M9", 137.432, 80.265],
  ["M9", 137.432, 82.265],
  ["M9", 137.432, 84.265],
  ["M9", 137.432, 86.265],
  ["M9", 137.432, 88.265],
  ["M9", 137.432, 90.265],
  ["M9", 137.432, 92.265],
  ["M9", 137.432, 94.265],
  ["M9", 137.432, 128.265],
  ["M9", 137.432, 130.265],
  ["M9", 137.432, 132.265],
  ["M9", 137.432, 134.265],
  ["M9", 137.432, 136.265],
  ["M9", 137.432, 138.265],
  ["M9", 137.432, 140.265],
  ["M9", 137.432, 142.265],
  ["M9", 137.432, 144.265],
  ["M9", 87.432, 28.265],
  ["M9", 87.432, 30.265],
  ["M9", 87.432, 32.265],
  ["M9", 87.432, 34.265],
  ["M9", 87.432, 36.265],
  ["M9", 87.432, 38.265],
  ["M9", 87.432, 40.265],
  ["M9", 87.432, 42.265],
  ["M9", 87.432, 44.265],
  ["M9", 87.432, 78.265],
  ["M9", 87.432, 80.265],
  ["M9", 87.432, 82.265],
  ["M9", 87.432, 84.265],
  ["M9", 87.432, 86.265],
  ["M9", 87.432, 88.265],
  ["M9", 87.432, 90.265],
  ["M9", 87.432, 92.265],
  ["M9", 87.432, 94.265],
  ["M9", 87.432, 128.265],
  ["M9", 87.432, 130.265],
  ["M9", 87.432, 132.265],
  ["M9", 87.432, 134.265],
  ["M9", 87.432, 136.265],
  ["M9", 87.432, 138.265],
  ["M9", 87.432, 140.265],
  ["M9", 87.432, 142.265],
  ["M9", 87.432, 144.265],
  ["M9", 37.432, 28.265],
  ["M9", 37.432, 30.265],
  ["M9", 37.432, 32.265],
  ["M9", 37.432, 34.265],
  ["M9", 37.432, 36.265],
  ["M9", 37.432, 38.265],
  ["M9", 37.432, 40.265],
  ["M9", 37.432, 42.265],
  ["M9", 37.432, 44.265],
  ["M9", 37.432, 78.265],
  ["M9", 37.432, 80.265],
  ["M9", 37.432, 82.265],
  ["M9", 37.432, 84.265],
  ["M9", 37.432, 86.265],
  ["M9", 37.432, 88.265],
  ["M9", 37.432, 90.265],
  ["M9", 37.432, 92.265],
  ["M9", 37.432, 94.265],
  ["M9", 37.432, 128.265],
  ["M9", 37.432, 130.265],
  ["M9", 37.432, 132.265],
  ["M9", 37.432, 134.265],
  ["M9", 37.432, 136.265],
  ["M9", 37.432, 138.265],
  ["M9", 37.432, 140.265],
  ["M9", 37.432, 142.265],
  ["M9", 37.432, 144.265],
]
sources.VSS = [
  ["M9", 962.432, 28.265],
  ["M9", 962.432, 30.265],
  ["M9", 962.432, 32.265],
  ["M9", 962.432, 34.265],
  ["M9", 962.432, 36.265],
  ["M9", 962.432, 38.265],
  ["M9", 962.432, 40.265],
  ["M9", 962.432, 42.265],
  ["M9", 962.432, 44.265],
  ["M9", 962.432, 78.265],
  ["M9", 962.432, 80.265],
  ["M9", 962.432, 82.265],
  ["M9", 962.432, 84.265],
  ["M9", 962.432, 86.265],
  ["M9", 962.432, 88.265],
  ["M9", 962.432, 90.265],
  ["M9", 962.432, 92.265],
  ["M9", 962.432, 94.265],
  ["M9", 962.432, 128.265],
  ["M9", 962.432, 130.265],
  ["M9", 962.432, 132.265],
  ["M9", 962.432, 134.265],
  ["M9", 962.432, 136.265],
  ["M9", 962.432, 138.265],
  ["M9", 962.432, 140.265],
  ["M9", 962.432, 142.265],
  ["M9", 962.432, 144.265],
  ["M9", 912.432, 28.265],
  ["M9", 912.432, 30.265],
  ["M9", 912.432, 32.265],
  ["M9", 912.432, 34.265],
  ["M9", 912.432, 36.265],
  ["M9", 912.432, 38.265],
  ["M9", 912.432, 40.265],
  ["M9", 912.432, 42.265],
  ["M9", 912.432, 44.265],
  ["M9", 912.432, 78.265],
  ["M9", 912.432, 80.265],
  ["M9", 912.432, 82.265],
  ["M9", 912.432, 84.265],
  ["M9", 912.432, 86.265],
  ["M9", 912.432, 88.265],
  ["M9", 912.432, 90.265],
  ["M9", 912.432, 92.265],
  ["M9", 912.432, 94.265],
  ["M9", 912.432, 128.265],
  ["M9", 912.432, 130.265],
  ["M9", 912.432, 132.265],
  ["M9", 912.432, 134.265],
  ["M9", 912.432, 136.265],
  ["M9", 912.432, 138.265],
  ["M9", 912.432, 140.265],
  ["M9", 912.432, 142.265],
  ["M9", 912.432, 144.265],
  ["M9", 862.432, 28.265],
  ["M9", 862.432, 30.265],
  ["M9", 862.432, 32.265],
  ["M9", 862.432, 34.265],
  ["M9", 862.432, 36.265],
  ["M9", 862.432, 38.265],
  ["M9", 862.432, 40.265],
  ["M9", 862.432, 42.265],
  ["M9", 862.432, 44.265],
  ["M9", 862.432, 78.265],
  ["M9", 862.432, 80.265],
  ["M9", 862.432, 82.265],
  ["M9", 862.432, 84.265],
  ["M9", 862.432, 86.265],
  ["M9", 862.432, 88.265],
  ["M9", 862.432, 90.265],
  ["M9", 862.432, 92.265],
  ["M9", 862.432, 94.265],
  ["M9", 862.432, 128.265],
  ["M9", 862.432, 130.265],
  ["M9", 862.432, 132.265],
  ["M9", 862.432, 134.265],
  ["M9", 862.432, 136.265],
  ["M9", 862.432, 138.265],
  ["M9", 862.432, 140.265],
  ["M9", 862.432, 142.265],
  ["M9", 862.432, 144.265],
  ["M9", 812.432, 28.265],
  ["M9", 812.432, 30.265],
  ["M9", 812.432, 32.265],
  ["M9", 812.432, 34.265],
  ["M9", 812.432, 36.265],
  ["M9", 812.432, 38.265],
  ["M9", 812.432, 40.265],
  ["M9", 812.432, 42.265],
  ["M9", 812.432, 44.265],
  ["M9", 812.432, 78.265],
  ["M9", 812.432, 80.265],
  ["M9", 812.432, 82.265],
  ["M9", 812.432, 84.265],
  ["M9", 812.432, 86.265],
  ["M9", 812.432, 88.265],
  ["M9", 812.432, 90.265],
  ["M9", 812.432, 92.265],
  ["M9", 812.432, 94.265],
  ["M9", 812.432, 128.265],
  ["M9", 812.432, 130.265],
  ["M9", 812.432, 132.265],
  ["M9", 812.432, 134.265],
  ["M9", 812.432, 136.265],
  ["M9", 812.432, 138.265],
  ["M9", 812.432, 140.265],
  ["M9", 812.432, 142.265],
  ["M9", 812.432, 144.265],
  ["M9", 762.432, 28.265],
  ["M9", 762.432, 30.265],
  ["M9", 762.432, 32.265],
  ["M9", 762.432, 34.265],
  ["M9", 762.432, 36.265],
  ["M9", 762.432, 38.265],
  ["M9", 762.432, 40.265],
  ["M9", 762.432, 42.265],
  ["M9", 762.432, 44.265],
  ["M9", 762.432, 78.265],
  ["M9", 762.432, 80.265],
  ["M9", 762.432, 82.265],
  ["M9", 762.432, 84.265],
  ["M9", 762.432, 86.265],
  ["M9", 762.432, 88.265],
  ["M9", 762.432, 90.265],
  ["M9", 762.432, 92.265],
  ["M9", 762.432, 94.265],
  ["M9", 762.432, 128.265],
  ["M9", 762.432, 130.265],
  ["M9", 762.432, 132.265],
  ["M9", 762.432, 134.265],
  ["M9", 762.432, 136.265],
  ["M9", 762.432, 138.265],
  ["M9", 762.432, 140.265],
  ["M9", 762.432, 142.265],
  ["M9", 762.432, 144.265],
  ["M9", 712.432, 28.265],
  ["M9", 712.432, 30.265],
  ["M9", 712.432, 32.265],
  ["M9", 712.432, 34.265],
  ["M9", 712.432, 36.265],
  ["M9", 712.432, 38.265],
  ["M9", 712.432, 40.265],
  ["M9", 712.432, 42.265],
  ["M9", 712.432, 44.265],
  ["M9", 712.432, 78.265],
  ["M9", 712.432, 80.265],
  ["M9", 712.432, 82.265],
  ["M9", 712.432, 84.265],
  ["M9", 712.432, 86.265],
  ["M9", 712.432, 88.265],
  ["M9", 712.432, 90.265],
  ["M9", 712.432, 92.265],
  ["M9", 712.432, 94.265],
  ["M9", 712.432, 128.265],
  ["M9", 712.432, 130.265],
  ["M9", 712.432, 132.265],
  ["M9", 712.432, 134.265],
  ["M9", 712.432, 136.265],
  ["M9", 712.432, 138.265],
  ["M9", 712.432, 140.265],
  ["M9", 712.432, 142.265],
  ["M9", 712.432, 144.265],
  ["M9", 662.432, 28.265],
  ["M9", 662.432, 30.265],
  ["M9", 662.432, 32.265],
  ["M9", 662.432, 34.265],
  ["M9", 662.432, 36.265],
  ["M9", 662.432, 38.265],
  ["M9", 662.432, 40.265],
  ["M9", 662.432, 42.265],
  ["M9", 662.432, 44.265],
  ["M9", 662.432, 78.265],
  ["M9", 662.432, 80.265],
  ["M9", 662.432, 82.265],
  ["M9", 662.432, 84.265],
  ["M9", 662.432, 86.265],
  ["M9", 662.432, 88.265],
  ["M9", 662.432, 90.265],
  ["M9", 662.432, 92.265],
  ["M9", 662.432, 94.265],
  ["M9", 662.432, 128.265],
  ["M9", 662.432, 130.265],
  ["M9", 662.432, 132.265],
  ["M9", 662.432, 134.265],
  ["M9", 662.432, 136.265],
  ["M9", 662.432, 138.265],
  ["M9", 662.432, 140.265],
  ["M9", 662.432, 142.265],
  ["M9", 662.432, 144.265],
  ["M9", 612.432, 28.265],
  ["M9", 612.432, 30.265],
  ["M9", 612.432, 32.265],
  ["M9", 612.432, 34.265],
  ["M9", 612.432, 36.265],
  ["M9", 612.432, 38.265],
  ["M9", 612.432, 40.265],
  ["M9", 612.432, 42.265],
  ["M9", 612.432, 44.265],
  ["M9", 612.432, 78.265],
  ["M9", 612.432, 80.265],
  ["M9", 612.432, 82.265],
  ["M9", 612.432, 84.265],
  ["M9", 612.432, 86.265],
  ["M9", 612.432, 88.265],
  ["M9", 612.432, 90.265],
  ["M9", 612.432, 92.265],
  ["M9", 612.432, 94.265],
  ["M9", 612.432, 128.265],
  ["M9", 612.432, 130.265],
  ["M9", 612.432, 132.265],
  ["M9", 612.432, 134.265],
  ["M9", 612.432, 136.265],
  ["M9", 612.432, 138.265],
  ["M9", 612.432, 140.265],
  ["M9", 612.432, 142.265],
  ["M9", 612.432, 144.265],
  ["M9", 562.432, 28.265],
  ["M9", 562.432, 30.265],
  ["M9", 562.432, 32.265],
  ["M9", 562.432, 34.265],
  ["M9", 562.432, 36.265],
  ["M9", 562.432, 38.265],
  ["M9", 562.432, 40.265],
  ["M9", 562.432, 42.265],
  ["M9", 562.432, 44.265],
  ["M9", 562.432, 78.265],
  ["M9", 562.432, 80.265],
  ["M9", 562.432, 82.265],
  ["M9", 562.432, 84.265],
  ["M9", 562.432, 86.265],
  ["M9", 562.432, 88.265],
  ["M9", 562.432, 90.265],
  ["M9", 562.432, 92.265],
  ["M9", 562.432, 94.265],
  ["M9", 562.432, 128.265],
  ["M9", 562.432, 130.265],
  ["M9", 562.432, 132.265],
  ["M9", 562.432, 134.265],
  ["M9", 562.432, 136.265],
  ["M9", 562.432, 138.265],
  ["M9", 562.432, 140.265],
  ["M9", 562.432, 142.265],
  ["M9", 562.432, 144.265],
  ["M9", 512.432, 28.265],
  ["M9", 512.432, 30.265],
  ["M9", 512.432, 32.265],
  ["M9", 512.432, 34.265],
  ["M9", 512.432, 36.265],
  ["M9", 512.432, 38.265],
  ["M9", 512.432, 40.265],
  ["M9", 512.432, 42.265],
  ["M9", 512.432, 44.265],
  ["M9", 512.432, 78.265],
  ["M9", 512.432, 80.265],
  ["M9", 512.432, 82.265],
  ["M9", 512.432, 84.265],
  ["M9", 512.432, 86.265],
  ["M9", 512.432, 88.265],
  ["M9", 512.432, 90.265],
  ["M9", 512.432, 92.265],
  ["M9", 512.432, 94.265],
  ["M9", 512.432, 128.265],
  ["M9", 512.432, 130.265],
  ["M9", 512.432, 132.265],
  ["M9", 512.432, 134.265],
  ["M9", 512.432, 136.265],
  ["M9", 512.432, 138.265],
  ["M9", 512.432, 140.265],
  ["M9", 512.432, 142.265],
  ["M9", 512.432, 144.265],
  ["M9", 462.432, 28.265],
  ["M9", 462.432, 30.265],
  ["M9", 462.432, 32.265],
  ["M9", 462.432, 34.265],
  ["M9", 462.432, 36.265],
  ["M9", 462.432, 38.265],
  ["M9", 462.432, 40.265],
  ["M9", 462.432, 42.265],
  ["M9", 462.432, 44.265],
  ["M9", 462.432, 78.265],
  ["M9", 462.432, 80.265],
  ["M9", 462.432, 82.265],
  ["M9", 462.432, 84.265],
  ["M9", 462.432, 86.265],
  ["M9", 462.432, 88.265],
  ["M9", 462.432, 90.265],
  ["M9", 462.432, 92.265],
  ["M9", 462.432, 94.265],
  ["M9", 462.432, 128.265],
  ["M9", 462.432, 130.265],
  ["M9", 462.432, 132.265],
  ["M9", 462.432, 134.265],
  ["M9", 462.432, 136.265],
  ["M9", 462.432, 138.265],
  ["M9", 462.432, 140.265],
  ["M9", 462.432, 142.265],
  ["M9", 462.432, 144.265],
  ["M9", 412.432, 28.265],
  ["M9", 412.432, 30.265],
  ["M9", 412.432, 32.265],
  ["M9", 412.432, 34.265],
  ["M9", 412.432, 36.265],
  ["M9", 412.432, 38.265],
  ["M9", 412.432, 40.265],
  ["M9", 412.432, 42.265],
  ["M9", 412.432, 44.265],
  ["M9", 412.432, 78.265],
  ["M9", 412.432, 80.265],
  ["M9", 412.432, 82.265],
  ["M9", 412.432, 84.265],
  ["M9", 412.432, 86.265],
  ["M9", 412.432, 88.265],
  ["M9", 412.432, 90.265],
  ["M9", 412.432, 92.265],
  ["M9", 412.432, 94.265],
  ["M9", 412.432, 128.265],
  ["M9", 412.432, 130.265],
  ["M9", 412.432, 132.265],
  ["M9", 412.432, 134.265],
  ["M9", 412.432, 136.265],
  ["M9", 412.432, 138.265],
  ["M9", 412.432, 140.265],
  ["M9", 412.432, 142.265],
  ["M9", 412.432, 144.265],
  ["M9", 362.432, 28.265],
  ["M9", 362.432, 30.265],
  ["M9", 362.432, 32.265],
  ["M9", 362.432, 34.265],
  ["M9", 362.432, 36.265],
  ["M9", 362.432, 38.265],
  ["M9", 362.432, 40.265],
  ["M9", 362.432, 42.265],
  ["M9", 362.432, 44.265],
  ["M9", 362.432, 78.265],
  ["M9", 362.432, 80.265],
  ["M9", 362.432, 82.265],
  ["M9", 362.432, 84.265],
  ["M9", 362.432, 86.265],
  ["M9", 362.432, 88.265],
  ["M9", 362.432, 90.265],
  ["M9", 362.432, 92.265],
  ["M9", 362.432, 94.265],
  ["M9", 362.432, 128.265],
  ["M9", 362.432, 130.265],
  ["M9", 362.432, 132.265],
  ["M9", 362.432, 134.265],
  ["M9", 362.432, 136.265],
  ["M9", 362.432, 138.265],
  ["M9", 362.432, 140.265],
  ["M9", 362.432, 142.265],
  ["M9", 362.432, 144.265],
  ["M9", 312.432, 28.265],
  ["M9", 312.432, 30.265],
  ["M9", 312.432, 32.265],
  ["M9", 312.432, 34.265],
  ["M9", 312.432, 36.265],
  ["M9", 312.432, 38.265],
  ["M9", 312.432, 40.265],
  ["M9", 312.432, 42.265],
  ["M9", 312.432, 44.265],
  ["M9", 312.432, 78.265],
  ["M9", 312.432, 80.265],
  ["M9", 312.432, 82.265],
  ["M9", 312.432, 84.265],
  ["M9", 312.432, 86.265],
  ["M9", 312.432, 88.265],
  ["M9", 312.432, 90.265],
  ["M9", 312.432, 92.265],
  ["M9", 312.432, 94.265],
  ["M9", 312.432, 128.265],
  ["M9", 312.432, 130.265],
  ["M9", 312.432, 132.265],
  ["M9", 312.432, 134.265],
  ["M9", 312.432, 136.265],
  ["M9", 312.432, 138.265],
  ["M9", 312.432, 140.265],
  ["M9", 312.432, 142.265],
  ["M9", 312.432, 144.265],
  ["M9", 262.432, 28.265],
  ["M9", 262.432, 30.265],
  ["M9", 262.432, 32.265],
  ["M9", 262.432, 34.265],
  ["M9", 262.432, 36.265],
  ["M9", 262.432, 38.265],
  ["M9", 262.432, 40.265],
  ["M9", 262.432, 42.265],
  ["M9", 262.432, 44.265],
  ["M9", 262.432, 78.265],
  ["M9", 262.432, 80.265],
  ["M9", 262.432, 82.265],
  ["M9", 262.432, 84.265],
  ["M9", 262.432, 86.265],
  ["M9", 262.432, 88.265],
  ["M9", 262.432, 90.265],
  ["M9", 262.432, 92.265],
  ["M9", 262.432, 94.265],
  ["M9", 262.432, 128.265],
  ["M9", 262.432, 130.265],
  ["M9", 262.432, 132.265],
  ["M9", 262.432, 134.265],
  ["M9", 262.432, 136.265],
  ["M9", 262.432, 138.265],
  ["M9", 262.432, 140.265],
  ["M9", 262.432, 142.265],
  ["M9", 262.432, 144.265],
  ["M9", 212.432, 28.265],
  ["M9", 212.432, 30.265],
  ["M9", 212.432, 32.265],
  ["M9", 212.432, 34.265],
  ["M9", 212.432, 36.265],
  ["M9", 212.432, 38.265],
  ["M9", 212.432, 40.265],
  ["M9", 212.432, 42.265],
  ["M9", 212.432, 44.265],
  ["M9", 212.432, 78.265],
  ["M9", 212.432, 80.265],
  ["M9", 212.432, 82.265],
  ["M9", 212.432, 84.265],
  ["M9", 212.432, 86.265],
  ["M9", 212.432, 88.265],
  ["M9", 212.432, 90.265],
  ["M9", 212.432, 92.265],
  ["M9", 212.432, 94.265],
  ["M9", 212.432, 128.265],
  ["M9", 212.432, 130.265],
  ["M9", 212.432, 132.265],
  ["M9", 212.432, 134.265],
  ["M9", 212.432, 136.265],
  ["M9", 212.432, 138.265],
  ["M9", 212.432, 140.265],
  ["M9", 212.432, 142.265],
  ["M9", 212.432, 144.265],
  ["M9", 162.432, 28.265],
  ["M9", 162.432, 30.265],
  ["M9", 162.432, 32.265],
  ["M9", 162.432, 34.265],
  ["M9", 162.432, 36.265],
  ["M9", 162.432, 38.265],
  ["M9", 162.432, 40.265],
  ["M9", 162.432, 42.265],
  ["M9", 162.432, 44.265],
  ["M9", 162.432, 78.265],
  ["M9", 162.432, 80.265],
  ["M9", 162.432, 82.265],
  ["M9", 162.432, 84.265],
  ["M9", 162.432, 86.265],
  ["M9", 162.432, 88.265],
  ["M9", 162.432, 90.265],
  ["M9", 162.432, 92.265],
  ["M9", 162.432, 94.265],
  ["M9", 162.432, 128.265],
  ["M9", 162.432, 130.265],
  ["M9", 162.432, 132.265],
  ["M9", 162.432, 134.265],
  ["M9", 162.432, 136.265],
  ["M9", 162.432, 138.265],
  ["M9", 162.432, 140.265],
  ["M9", 162.432, 142.265],
  ["M9", 162.432, 144.265],
  ["M9", 112.432, 28.265],
  ["M9", 112.432, 30.265],
  ["M9", 112.432, 32.265],
  ["M9", 112.432, 34.265],
  ["M9", 112.432, 36.265],
  ["M9", 112.432, 38.265],
  ["M9", 112.432, 40.265],
  ["M9", 112.432, 42.265],
  ["M9", 112.432, 44.265],
  ["M9", 112.432, 78.265],
  ["M9", 112.432, 80.265],
  ["M9", 112.432, 82.265],
  ["M9", 112.432, 84.265],
  ["M9", 112.432, 86.265],
  ["M9", 112.432, 88.265],
  ["M9", 112.432, 90.265],
  ["M9", 112.432, 92.265],
  ["M9", 112.432, 94.265],
  ["M9", 112.432, 128.265],
  ["M9", 112.432, 130.265],
  ["M9", 112.432, 132.265],
  ["M9", 112.432, 134.265],
  ["M9", 112.432, 136.265],
  ["M9", 112.432, 138.265],
  ["M9", 112.432, 140.265],
  ["M9", 112.432, 142.265],
  ["M9", 112.432, 144.265],
  ["M9", 62.432, 28.265],
  ["M9", 62.432, 30.265],
  ["M9", 62.432, 32.265],
  ["M9", 62.432, 34.265],
  ["M9", 62.432, 36.265],
  ["M9", 62.432, 38.265],
  ["M9", 62.432, 40.265],
  ["M9", 62.432, 42.265],
  ["M9", 62.432, 44.265],
  ["M9", 62.432, 78.265],
  ["M9", 62.432, 80.265],
  ["M9", 62.432, 82.265],
  ["M9", 62.432, 84.265],
  ["M9", 62.432, 86.265],
  ["M9", 62.432, 88.265],
  ["M9", 62.432, 90.265],
  ["M9", 62.432, 92.265],
  ["M9", 62.432, 94.265],
  ["M9", 62.432, 128.265],
  ["M9", 62.432, 130.265],
  ["M9", 62.432, 132.265],
  ["M9", 62.432, 134.265],
  ["M9", 62.432, 136.265],
  ["M9", 62.432, 138.265],
  ["M9", 62.432, 140.265],
  ["M9", 62.432, 142.265],
  ["M9", 62.432, 144.265],
  ["M9", 12.432, 28.265],
  ["M9", 12.432, 30.265],
  ["M9", 12.432, 32.265],
  ["M9", 12.432, 34.265],
  ["M9", 12.432, 36.265],
  ["M9", 12.432, 38.265],
  ["M9", 12.432, 40.265],
  ["M9", 12.432, 42.265],
  ["M9", 12.432, 44.265],
  ["M9", 12.432, 78.265],
  ["M9", 12.432, 80.265],
  ["M9", 12.432, 82.265],
  ["M9", 12.432, 84.265],
  ["M9", 12.432, 86.265],
  ["M9", 12.432, 88.265],
  ["M9", 12.432, 90.265],
  ["M9", 12.432, 92.265],
  ["M9", 12.432, 94.265],
  ["M9", 12.432, 128.265],
  ["M9", 12.432, 130.265],
  ["M9", 12.432, 132.265],
  ["M9", 12.432, 134.265],
  ["M9", 12.432, 136.265],
  ["M9", 12.432, 138.265],
  ["M9", 12.432, 140.265],
  ["M9", 12.432, 142.265],
  ["M9", 12.432, 144.265],
]
