# Release 1.1 top abstract: its outline and M6 obstructions, cut from its LEF by make targets-m6-bands-case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO wmb_top
  FOREIGN wmb_top 0 0 ;
  CLASS BLOCK ;
  SIZE 700.92 BY 152.82 ;
  OBS
    LAYER M6 ;
     RECT  0.0 0.0 700.92 71.528 ;
     RECT  166.968 71.528 177.984 73.48 ;
     RECT  344.952 71.528 355.968 73.48 ;
     RECT  522.936 71.528 533.952 73.48 ;
     RECT  0.0 73.48 700.92 76.904 ;
     RECT  166.968 76.904 177.984 78.856 ;
     RECT  344.952 76.904 355.968 78.856 ;
     RECT  522.936 76.904 533.952 78.856 ;
     RECT  0.0 78.856 700.92 82.344 ;
     RECT  166.968 82.344 177.984 84.296 ;
     RECT  344.952 82.344 355.968 84.296 ;
     RECT  522.936 82.344 533.952 84.296 ;
     RECT  0.0 84.296 700.92 87.72 ;
     RECT  166.968 87.72 177.984 89.672 ;
     RECT  344.952 87.72 355.968 89.672 ;
     RECT  522.936 87.72 533.952 89.672 ;
     RECT  0.0 89.672 700.92 93.16 ;
     RECT  166.968 93.16 177.984 95.112 ;
     RECT  344.952 93.16 355.968 95.112 ;
     RECT  522.936 93.16 533.952 95.112 ;
     RECT  0.0 95.112 700.92 98.536 ;
     RECT  166.968 98.536 177.984 100.488 ;
     RECT  344.952 98.536 355.968 100.488 ;
     RECT  522.936 98.536 533.952 100.488 ;
     RECT  0.0 100.488 700.92 103.912 ;
     RECT  166.968 103.912 177.984 105.864 ;
     RECT  344.952 103.912 355.968 105.864 ;
     RECT  522.936 103.912 533.952 105.864 ;
     RECT  0.0 105.864 700.92 109.352 ;
     RECT  166.968 109.352 177.984 111.304 ;
     RECT  344.952 109.352 355.968 111.304 ;
     RECT  522.936 109.352 533.952 111.304 ;
     RECT  0.0 111.304 700.92 114.728 ;
     RECT  166.968 114.728 177.984 116.68 ;
     RECT  344.952 114.728 355.968 116.68 ;
     RECT  522.936 114.728 533.952 116.68 ;
     RECT  0.0 116.68 700.92 120.104 ;
     RECT  166.968 120.104 177.984 122.056 ;
     RECT  344.952 120.104 355.968 122.056 ;
     RECT  522.936 120.104 533.952 122.056 ;
     RECT  0.0 122.056 700.92 125.544 ;
     RECT  166.968 125.544 177.984 127.496 ;
     RECT  344.952 125.544 355.968 127.496 ;
     RECT  522.936 125.544 533.952 127.496 ;
     RECT  0.0 127.496 700.92 130.92 ;
     RECT  166.968 130.92 177.984 132.872 ;
     RECT  344.952 130.92 355.968 132.872 ;
     RECT  522.936 130.92 533.952 132.872 ;
     RECT  0.0 132.872 700.92 136.36 ;
     RECT  166.968 136.36 177.984 138.312 ;
     RECT  344.952 136.36 355.968 138.312 ;
     RECT  522.936 136.36 533.952 138.312 ;
     RECT  0.0 138.312 700.92 141.736 ;
     RECT  166.968 141.736 177.984 143.688 ;
     RECT  344.952 141.736 355.968 143.688 ;
     RECT  522.936 141.736 533.952 143.688 ;
     RECT  0.0 143.688 700.92 147.112 ;
     RECT  166.968 147.112 177.984 149.064 ;
     RECT  344.952 147.112 355.968 149.064 ;
     RECT  522.936 147.112 533.952 149.064 ;
     RECT  0.0 149.064 700.92 152.82 ;
  END
END wmb_top
END LIBRARY
