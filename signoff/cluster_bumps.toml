# Bump feeds of the cluster grid, written by its grid step

[power]
sources.VDD = [
  ["M9", 28.600, 19.000],
  ["M9", 28.600, 25.000],
  ["M9", 28.600, 31.000],
  ["M9", 18.600, 19.000],
  ["M9", 18.600, 25.000],
  ["M9", 18.600, 31.000],
  ["M9", 28.600, 119.000],
  ["M9", 28.600, 125.000],
  ["M9", 28.600, 131.000],
  ["M9", 18.600, 119.000],
  ["M9", 18.600, 125.000],
  ["M9", 18.600, 131.000],
  ["M9", 28.600, 219.000],
  ["M9", 28.600, 225.000],
  ["M9", 28.600, 231.000],
  ["M9", 18.600, 219.000],
  ["M9", 18.600, 225.000],
  ["M9", 18.600, 231.000],
  ["M9", 78.600, 69.000],
  ["M9", 78.600, 75.000],
  ["M9", 78.600, 81.000],
  ["M9", 68.600, 69.000],
  ["M9", 68.600, 75.000],
  ["M9", 68.600, 81.000],
  ["M9", 78.600, 169.000],
  ["M9", 78.600, 175.000],
  ["M9", 78.600, 181.000],
  ["M9", 68.600, 169.000],
  ["M9", 68.600, 175.000],
  ["M9", 68.600, 181.000],
  ["M9", 78.600, 269.000],
  ["M9", 78.600, 275.000],
  ["M9", 78.600, 281.000],
  ["M9", 68.600, 269.000],
  ["M9", 68.600, 275.000],
  ["M9", 68.600, 281.000],
  ["M9", 128.600, 19.000],
  ["M9", 128.600, 25.000],
  ["M9", 128.600, 31.000],
  ["M9", 118.600, 19.000],
  ["M9", 118.600, 25.000],
  ["M9", 118.600, 31.000],
  ["M9", 128.600, 119.000],
  ["M9", 128.600, 125.000],
  ["M9", 128.600, 131.000],
  ["M9", 118.600, 119.000],
  ["M9", 118.600, 125.000],
  ["M9", 118.600, 131.000],
  ["M9", 128.600, 219.000],
  ["M9", 128.600, 225.000],
  ["M9", 128.600, 231.000],
  ["M9", 118.600, 219.000],
  ["M9", 118.600, 225.000],
  ["M9", 118.600, 231.000],
  ["M9", 178.600, 69.000],
  ["M9", 178.600, 75.000],
  ["M9", 178.600, 81.000],
  ["M9", 168.600, 69.000],
  ["M9", 168.600, 75.000],
  ["M9", 168.600, 81.000],
  ["M9", 178.600, 169.000],
  ["M9", 178.600, 175.000],
  ["M9", 178.600, 181.000],
  ["M9", 168.600, 169.000],
  ["M9", 168.600, 175.000],
  ["M9", 168.600, 181.000],
  ["M9", 178.600, 269.000],
  ["M9", 178.600, 275.000],
  ["M9", 178.600, 281.000],
  ["M9", 168.600, 269.000],
  ["M9", 168.600, 275.000],
  ["M9", 168.600, 281.000],
  ["M9", 228.600, 19.000],
  ["M9", 228.600, 25.000],
  ["M9", 228.600, 31.000],
  ["M9", 218.600, 19.000],
  ["M9", 218.600, 25.000],
  ["M9", 218.600, 31.000],
  ["M9", 228.600, 119.000],
  ["M9", 228.600, 125.000],
  ["M9", 228.600, 131.000],
  ["M9", 218.600, 119.000],
  ["M9", 218.600, 125.000],
  ["M9", 218.600, 131.000],
  ["M9", 228.600, 219.000],
  ["M9", 228.600, 225.000],
  ["M9", 228.600, 231.000],
  ["M9", 218.600, 219.000],
  ["M9", 218.600, 225.000],
  ["M9", 218.600, 231.000],
  ["M9", 278.600, 69.000],
  ["M9", 278.600, 75.000],
  ["M9", 278.600, 81.000],
  ["M9", 268.600, 69.000],
  ["M9", 268.600, 75.000],
  ["M9", 268.600, 81.000],
  ["M9", 278.600, 169.000],
  ["M9", 278.600, 175.000],
  ["M9", 278.600, 181.000],
  ["M9", 268.600, 169.000],
  ["M9", 268.600, 175.000],
  ["M9", 268.600, 181.000],
  ["M9", 278.600, 269.000],
  ["M9", 278.600, 275.000],
  ["M9", 278.600, 281.000],
  ["M9", 268.600, 269.000],
  ["M9", 268.600, 275.000],
  ["M9", 268.600, 281.000],
  ["M9", 328.600, 19.000],
  ["M9", 328.600, 25.000],
  ["M9", 328.600, 31.000],
  ["M9", 318.600, 19.000],
  ["M9", 318.600, 25.000],
  ["M9", 318.600, 31.000],
  ["M9", 328.600, 119.000],
  ["M9", 328.600, 125.000],
  ["M9", 328.600, 131.000],
  ["M9", 318.600, 119.000],
  ["M9", 318.600, 125.000],
  ["M9", 318.600, 131.000],
  ["M9", 328.600, 219.000],
  ["M9", 328.600, 225.000],
  ["M9", 328.600, 231.000],
  ["M9", 318.600, 219.000],
  ["M9", 318.600, 225.000],
  ["M9", 318.600, 231.000],
  ["M9", 378.600, 69.000],
  ["M9", 378.600, 75.000],
  ["M9", 378.600, 81.000],
  ["M9", 368.600, 69.000],
  ["M9", 368.600, 75.000],
  ["M9", 368.600, 81.000],
  ["M9", 378.600, 169.000],
  ["M9", 378.600, 175.000],
  ["M9", 378.600, 181.000],
  ["M9", 368.600, 169.000],
  ["M9", 368.600, 175.000],
  ["M9", 368.600, 181.000],
  ["M9", 378.600, 269.000],
  ["M9", 378.600, 275.000],
  ["M9", 378.600, 281.000],
  ["M9", 368.600, 269.000],
  ["M9", 368.600, 275.000],
  ["M9", 368.600, 281.000],
  ["M9", 428.600, 19.000],
  ["M9", 428.600, 25.000],
  ["M9", 428.600, 31.000],
  ["M9", 418.600, 19.000],
  ["M9", 418.600, 25.000],
  ["M9", 418.600, 31.000],
  ["M9", 428.600, 119.000],
  ["M9", 428.600, 125.000],
  ["M9", 428.600, 131.000],
  ["M9", 418.600, 119.000],
  ["M9", 418.600, 125.000],
  ["M9", 418.600, 131.000],
  ["M9", 428.600, 219.000],
  ["M9", 428.600, 225.000],
  ["M9", 428.600, 231.000],
  ["M9", 418.600, 219.000],
  ["M9", 418.600, 225.000],
  ["M9", 418.600, 231.000],
  ["M9", 478.600, 69.000],
  ["M9", 478.600, 75.000],
  ["M9", 478.600, 81.000],
  ["M9", 468.600, 69.000],
  ["M9", 468.600, 75.000],
  ["M9", 468.600, 81.000],
  ["M9", 478.600, 169.000],
  ["M9", 478.600, 175.000],
  ["M9", 478.600, 181.000],
  ["M9", 468.600, 169.000],
  ["M9", 468.600, 175.000],
  ["M9", 468.600, 181.000],
  ["M9", 478.600, 269.000],
  ["M9", 478.600, 275.000],
  ["M9", 478.600, 281.000],
  ["M9", 468.600, 269.000],
  ["M9", 468.600, 275.000],
  ["M9", 468.600, 281.000],
  ["M9", 528.600, 19.000],
  ["M9", 528.600, 25.000],
  ["M9", 528.600, 31.000],
  ["M9", 518.600, 19.000],
  ["M9", 518.600, 25.000],
  ["M9", 518.600, 31.000],
  ["M9", 528.600, 119.000],
  ["M9", 528.600, 125.000],
  ["M9", 528.600, 131.000],
  ["M9", 518.600, 119.000],
  ["M9", 518.600, 125.000],
  ["M9", 518.600, 131.000],
  ["M9", 528.600, 219.000],
  ["M9", 528.600, 225.000],
  ["M9", 528.600, 231.000],
  ["M9", 518.600, 219.000],
  ["M9", 518.600, 225.000],
  ["M9", 518.600, 231.000],
  ["M9", 578.600, 69.000],
  ["M9", 578.600, 75.000],
  ["M9", 578.600, 81.000],
  ["M9", 568.600, 69.000],
  ["M9", 568.600, 75.000],
  ["M9", 568.600, 81.000],
  ["M9", 578.600, 169.000],
  ["M9", 578.600, 175.000],
  ["M9", 578.600, 181.000],
  ["M9", 568.600, 169.000],
  ["M9", 568.600, 175.000],
  ["M9", 568.600, 181.000],
  ["M9", 578.600, 269.000],
  ["M9", 578.600, 275.000],
  ["M9", 578.600, 281.000],
  ["M9", 568.600, 269.000],
  ["M9", 568.600, 275.000],
  ["M9", 568.600, 281.000],
  ["M9", 628.600, 19.000],
  ["M9", 628.600, 25.000],
  ["M9", 628.600, 31.000],
  ["M9", 618.600, 19.000],
  ["M9", 618.600, 25.000],
  ["M9", 618.600, 31.000],
  ["M9", 628.600, 119.000],
  ["M9", 628.600, 125.000],
  ["M9", 628.600, 131.000],
  ["M9", 618.600, 119.000],
  ["M9", 618.600, 125.000],
  ["M9", 618.600, 131.000],
  ["M9", 628.600, 219.000],
  ["M9", 628.600, 225.000],
  ["M9", 628.600, 231.000],
  ["M9", 618.600, 219.000],
  ["M9", 618.600, 225.000],
  ["M9", 618.600, 231.000],
  ["M9", 678.600, 69.000],
  ["M9", 678.600, 75.000],
  ["M9", 678.600, 81.000],
  ["M9", 668.600, 69.000],
  ["M9", 668.600, 75.000],
  ["M9", 668.600, 81.000],
  ["M9", 678.600, 169.000],
  ["M9", 678.600, 175.000],
  ["M9", 678.600, 181.000],
  ["M9", 668.600, 169.000],
  ["M9", 668.600, 175.000],
  ["M9", 668.600, 181.000],
  ["M9", 678.600, 269.000],
  ["M9", 678.600, 275.000],
  ["M9", 678.600, 281.000],
  ["M9", 668.600, 269.000],
  ["M9", 668.600, 275.000],
  ["M9", 668.600, 281.000],
  ["M9", 728.600, 19.000],
  ["M9", 728.600, 25.000],
  ["M9", 728.600, 31.000],
  ["M9", 718.600, 19.000],
  ["M9", 718.600, 25.000],
  ["M9", 718.600, 31.000],
  ["M9", 728.600, 119.000],
  ["M9", 728.600, 125.000],
  ["M9", 728.600, 131.000],
  ["M9", 718.600, 119.000],
  ["M9", 718.600, 125.000],
  ["M9", 718.600, 131.000],
  ["M9", 728.600, 219.000],
  ["M9", 728.600, 225.000],
  ["M9", 728.600, 231.000],
  ["M9", 718.600, 219.000],
  ["M9", 718.600, 225.000],
  ["M9", 718.600, 231.000],
]
sources.VSS = [
  ["M9", 31.400, 69.000],
  ["M9", 31.400, 75.000],
  ["M9", 31.400, 81.000],
  ["M9", 21.400, 69.000],
  ["M9", 21.400, 75.000],
  ["M9", 21.400, 81.000],
  ["M9", 31.400, 169.000],
  ["M9", 31.400, 175.000],
  ["M9", 31.400, 181.000],
  ["M9", 21.400, 169.000],
  ["M9", 21.400, 175.000],
  ["M9", 21.400, 181.000],
  ["M9", 31.400, 269.000],
  ["M9", 31.400, 275.000],
  ["M9", 31.400, 281.000],
  ["M9", 21.400, 269.000],
  ["M9", 21.400, 275.000],
  ["M9", 21.400, 281.000],
  ["M9", 81.400, 19.000],
  ["M9", 81.400, 25.000],
  ["M9", 81.400, 31.000],
  ["M9", 71.400, 19.000],
  ["M9", 71.400, 25.000],
  ["M9", 71.400, 31.000],
  ["M9", 81.400, 119.000],
  ["M9", 81.400, 125.000],
  ["M9", 81.400, 131.000],
  ["M9", 71.400, 119.000],
  ["M9", 71.400, 125.000],
  ["M9", 71.400, 131.000],
  ["M9", 81.400, 219.000],
  ["M9", 81.400, 225.000],
  ["M9", 81.400, 231.000],
  ["M9", 71.400, 219.000],
  ["M9", 71.400, 225.000],
  ["M9", 71.400, 231.000],
  ["M9", 131.400, 69.000],
  ["M9", 131.400, 75.000],
  ["M9", 131.400, 81.000],
  ["M9", 121.400, 69.000],
  ["M9", 121.400, 75.000],
  ["M9", 121.400, 81.000],
  ["M9", 131.400, 169.000],
  ["M9", 131.400, 175.000],
  ["M9", 131.400, 181.000],
  ["M9", 121.400, 169.000],
  ["M9", 121.400, 175.000],
  ["M9", 121.400, 181.000],
  ["M9", 131.400, 269.000],
  ["M9", 131.400, 275.000],
  ["M9", 131.400, 281.000],
  ["M9", 121.400, 269.000],
  ["M9", 121.400, 275.000],
  ["M9", 121.400, 281.000],
  ["M9", 181.400, 19.000],
  ["M9", 181.400, 25.000],
  ["M9", 181.400, 31.000],
  ["M9", 171.400, 19.000],
  ["M9", 171.400, 25.000],
  ["M9", 171.400, 31.000],
  ["M9", 181.400, 119.000],
  ["M9", 181.400, 125.000],
  ["M9", 181.400, 131.000],
  ["M9", 171.400, 119.000],
  ["M9", 171.400, 125.000],
  ["M9", 171.400, 131.000],
  ["M9", 181.400, 219.000],
  ["M9", 181.400, 225.000],
  ["M9", 181.400, 231.000],
  ["M9", 171.400, 219.000],
  ["M9", 171.400, 225.000],
  ["M9", 171.400, 231.000],
  ["M9", 231.400, 69.000],
  ["M9", 231.400, 75.000],
  ["M9", 231.400, 81.000],
  ["M9", 221.400, 69.000],
  ["M9", 221.400, 75.000],
  ["M9", 221.400, 81.000],
  ["M9", 231.400, 169.000],
  ["M9", 231.400, 175.000],
  ["M9", 231.400, 181.000],
  ["M9", 221.400, 169.000],
  ["M9", 221.400, 175.000],
  ["M9", 221.400, 181.000],
  ["M9", 231.400, 269.000],
  ["M9", 231.400, 275.000],
  ["M9", 231.400, 281.000],
  ["M9", 221.400, 269.000],
  ["M9", 221.400, 275.000],
  ["M9", 221.400, 281.000],
  ["M9", 281.400, 19.000],
  ["M9", 281.400, 25.000],
  ["M9", 281.400, 31.000],
  ["M9", 271.400, 19.000],
  ["M9", 271.400, 25.000],
  ["M9", 271.400, 31.000],
  ["M9", 281.400, 119.000],
  ["M9", 281.400, 125.000],
  ["M9", 281.400, 131.000],
  ["M9", 271.400, 119.000],
  ["M9", 271.400, 125.000],
  ["M9", 271.400, 131.000],
  ["M9", 281.400, 219.000],
  ["M9", 281.400, 225.000],
  ["M9", 281.400, 231.000],
  ["M9", 271.400, 219.000],
  ["M9", 271.400, 225.000],
  ["M9", 271.400, 231.000],
  ["M9", 331.400, 69.000],
  ["M9", 331.400, 75.000],
  ["M9", 331.400, 81.000],
  ["M9", 321.400, 69.000],
  ["M9", 321.400, 75.000],
  ["M9", 321.400, 81.000],
  ["M9", 331.400, 169.000],
  ["M9", 331.400, 175.000],
  ["M9", 331.400, 181.000],
  ["M9", 321.400, 169.000],
  ["M9", 321.400, 175.000],
  ["M9", 321.400, 181.000],
  ["M9", 331.400, 269.000],
  ["M9", 331.400, 275.000],
  ["M9", 331.400, 281.000],
  ["M9", 321.400, 269.000],
  ["M9", 321.400, 275.000],
  ["M9", 321.400, 281.000],
  ["M9", 381.400, 19.000],
  ["M9", 381.400, 25.000],
  ["M9", 381.400, 31.000],
  ["M9", 371.400, 19.000],
  ["M9", 371.400, 25.000],
  ["M9", 371.400, 31.000],
  ["M9", 381.400, 119.000],
  ["M9", 381.400, 125.000],
  ["M9", 381.400, 131.000],
  ["M9", 371.400, 119.000],
  ["M9", 371.400, 125.000],
  ["M9", 371.400, 131.000],
  ["M9", 381.400, 219.000],
  ["M9", 381.400, 225.000],
  ["M9", 381.400, 231.000],
  ["M9", 371.400, 219.000],
  ["M9", 371.400, 225.000],
  ["M9", 371.400, 231.000],
  ["M9", 431.400, 69.000],
  ["M9", 431.400, 75.000],
  ["M9", 431.400, 81.000],
  ["M9", 421.400, 69.000],
  ["M9", 421.400, 75.000],
  ["M9", 421.400, 81.000],
  ["M9", 431.400, 169.000],
  ["M9", 431.400, 175.000],
  ["M9", 431.400, 181.000],
  ["M9", 421.400, 169.000],
  ["M9", 421.400, 175.000],
  ["M9", 421.400, 181.000],
  ["M9", 431.400, 269.000],
  ["M9", 431.400, 275.000],
  ["M9", 431.400, 281.000],
  ["M9", 421.400, 269.000],
  ["M9", 421.400, 275.000],
  ["M9", 421.400, 281.000],
  ["M9", 481.400, 19.000],
  ["M9", 481.400, 25.000],
  ["M9", 481.400, 31.000],
  ["M9", 471.400, 19.000],
  ["M9", 471.400, 25.000],
  ["M9", 471.400, 31.000],
  ["M9", 481.400, 119.000],
  ["M9", 481.400, 125.000],
  ["M9", 481.400, 131.000],
  ["M9", 471.400, 119.000],
  ["M9", 471.400, 125.000],
  ["M9", 471.400, 131.000],
  ["M9", 481.400, 219.000],
  ["M9", 481.400, 225.000],
  ["M9", 481.400, 231.000],
  ["M9", 471.400, 219.000],
  ["M9", 471.400, 225.000],
  ["M9", 471.400, 231.000],
  ["M9", 531.400, 69.000],
  ["M9", 531.400, 75.000],
  ["M9", 531.400, 81.000],
  ["M9", 521.400, 69.000],
  ["M9", 521.400, 75.000],
  ["M9", 521.400, 81.000],
  ["M9", 531.400, 169.000],
  ["M9", 531.400, 175.000],
  ["M9", 531.400, 181.000],
  ["M9", 521.400, 169.000],
  ["M9", 521.400, 175.000],
  ["M9", 521.400, 181.000],
  ["M9", 531.400, 269.000],
  ["M9", 531.400, 275.000],
  ["M9", 531.400, 281.000],
  ["M9", 521.400, 269.000],
  ["M9", 521.400, 275.000],
  ["M9", 521.400, 281.000],
  ["M9", 581.400, 19.000],
  ["M9", 581.400, 25.000],
  ["M9", 581.400, 31.000],
  ["M9", 571.400, 19.000],
  ["M9", 571.400, 25.000],
  ["M9", 571.400, 31.000],
  ["M9", 581.400, 119.000],
  ["M9", 581.400, 125.000],
  ["M9", 581.400, 131.000],
  ["M9", 571.400, 119.000],
  ["M9", 571.400, 125.000],
  ["M9", 571.400, 131.000],
  ["M9", 581.400, 219.000],
  ["M9", 581.400, 225.000],
  ["M9", 581.400, 231.000],
  ["M9", 571.400, 219.000],
  ["M9", 571.400, 225.000],
  ["M9", 571.400, 231.000],
  ["M9", 631.400, 69.000],
  ["M9", 631.400, 75.000],
  ["M9", 631.400, 81.000],
  ["M9", 621.400, 69.000],
  ["M9", 621.400, 75.000],
  ["M9", 621.400, 81.000],
  ["M9", 631.400, 169.000],
  ["M9", 631.400, 175.000],
  ["M9", 631.400, 181.000],
  ["M9", 621.400, 169.000],
  ["M9", 621.400, 175.000],
  ["M9", 621.400, 181.000],
  ["M9", 631.400, 269.000],
  ["M9", 631.400, 275.000],
  ["M9", 631.400, 281.000],
  ["M9", 621.400, 269.000],
  ["M9", 621.400, 275.000],
  ["M9", 621.400, 281.000],
  ["M9", 681.400, 19.000],
  ["M9", 681.400, 25.000],
  ["M9", 681.400, 31.000],
  ["M9", 671.400, 19.000],
  ["M9", 671.400, 25.000],
  ["M9", 671.400, 31.000],
  ["M9", 681.400, 119.000],
  ["M9", 681.400, 125.000],
  ["M9", 681.400, 131.000],
  ["M9", 671.400, 119.000],
  ["M9", 671.400, 125.000],
  ["M9", 671.400, 131.000],
  ["M9", 681.400, 219.000],
  ["M9", 681.400, 225.000],
  ["M9", 681.400, 231.000],
  ["M9", 671.400, 219.000],
  ["M9", 671.400, 225.000],
  ["M9", 671.400, 231.000],
  ["M9", 731.400, 69.000],
  ["M9", 731.400, 75.000],
  ["M9", 731.400, 81.000],
  ["M9", 721.400, 69.000],
  ["M9", 721.400, 75.000],
  ["M9", 721.400, 81.000],
  ["M9", 731.400, 169.000],
  ["M9", 731.400, 175.000],
  ["M9", 731.400, 181.000],
  ["M9", 721.400, 169.000],
  ["M9", 721.400, 175.000],
  ["M9", 721.400, 181.000],
  ["M9", 731.400, 269.000],
  ["M9", 731.400, 275.000],
  ["M9", 731.400, 281.000],
  ["M9", 721.400, 269.000],
  ["M9", 721.400, 275.000],
  ["M9", 721.400, 281.000],
]
