VERSION 5.8 ;
DESIGN stu_slice ;
END DESIGN
