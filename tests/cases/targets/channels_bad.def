VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 663112 206820 ) ;
COMPONENTS 8 ;
    - u_part4 skc_part + PLACED ( 60000 4050 ) N ;
    - u_part5 skc_part + PLACED ( 204720 4050 ) N ;
    - u_part6 skc_part + PLACED ( 349440 4050 ) N ;
    - u_part7 skc_part + PLACED ( 494160 4050 ) N ;
    - u_part0 skc_part + PLACED ( 60000 109350 ) N ;
    - u_part1 skc_part + PLACED ( 204720 109350 ) N ;
    - u_part2 skc_part + PLACED ( 349440 109350 ) N ;
    - u_part3 skc_part + PLACED ( 506276 109350 ) N ;
END COMPONENTS
END DESIGN
