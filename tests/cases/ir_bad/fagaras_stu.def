VERSION 5.8 ;
DESIGN fagaras_stu ;
END DESIGN
